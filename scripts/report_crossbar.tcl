# Slice 0 to slice 7 crossbar paths and routing congestion of one stage database, at one corner
set defaults {TOP nbr_table DB_DIR build/nbr_table WORK_DIR build/checks THREADS 4 GLOBAL_ROUTE 0
    QT_QPA_PLATFORM offscreen CROSSBAR_CORNER slow}
foreach {name value} $defaults {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/setup.tcl
set stage $::env(STAGE)
if {$stage ni {place cts route final}} {
    error "crossbar: STAGE must be place, cts, route or final, not $stage"
}
set checks_dir build/checks
if {[info exists ::env(CHECKS_DIR)]} {
    set checks_dir $::env(CHECKS_DIR)
}
set report_dir $checks_dir/reports
set image_dir $checks_dir/images
file mkdir $report_dir $image_dir

# Setup at the slow corner, hold at the slow and the fast one
set corner $::env(CROSSBAR_CORNER)
set checks [dict create slow {setup max hold min} fast {hold min}]
if {![dict exists $checks $corner]} {
    error "crossbar: CROSSBAR_CORNER must be slow or fast, not $corner"
}
read_corners $corner
open_stage $stage
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_constraints func
set_layer_parasitics

# Global routing in memory
# Routed stages keep no global routes in the database, so they are routed again for the congestion figures, with
# the layer settings of flow/route.tcl.
set routed [expr {$stage in {route final}}]
set tag $stage
if {!$routed && $::env(GLOBAL_ROUTE)} {
    set tag ${stage}_global_route
}
# Congestion does not depend on the corner, so only the slow session routes.
if {$corner eq "slow" && ($routed || $::env(GLOBAL_ROUTE))} {
    set handle [open flow/route.tcl]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(set_routing_layers|set_global_routing_layer_adjustment)\s} $line]} {
            eval $line
        }
    }
    close $handle
    tee -file $report_dir/global_route_$tag.log -quiet {
        global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion_$tag.drc -verbose
    }
    set handle [open $report_dir/global_route_$tag.log]
    set log [read $handle]
    close $handle
    if {![regexp {Final congestion report:\n(.*?\nTotal[^\n]*\n)} $log -> table]} {
        error "crossbar: no congestion table in $report_dir/global_route_$tag.log"
    }
    set handle [open $report_dir/congestion_$tag.rpt w]
    puts $handle "Global-route congestion per layer, $stage database\n"
    puts -nonewline $handle $table
    close $handle
    puts "crossbar: congestion per layer in $report_dir/congestion_$tag.rpt"

    # Only the heat map and the macro outlines are drawn, because the straps and wires hide the colours.
    set options [list -display_option [list "Heat Maps/Routing Congestion" true]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
    save_image -width 2400 {*}$options $image_dir/congestion_$tag.png
    puts "crossbar: congestion map in $image_dir/congestion_$tag.png"
}

# Parasitics
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $checks_dir/$tag.spef
    read_spef $checks_dir/$tag.spef
    set parasitics "extracted parasitics"
} elseif {$::env(GLOBAL_ROUTE)} {
    estimate_parasitics -global_routing
    set parasitics "global-route parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

# Crossbar registers
# Synthesis names some launch and result registers after the crossbar nets they drive, so the registers are found
# by their cones: the launch registers of a port are loaded from its bank queues and feed the bank's registers, and
# the corrected register of a bank is loaded from its read data register. The cones end at D pins only, because
# the scan chains join neighbouring flops of any unit.
proc registers {pattern} {
    return [get_cells -quiet -regexp -filter "ref_name =~ SDF*" $pattern]
}

proc loaded_from {cells} {
    set names {}
    foreach pin [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend names [get_full_name [get_cells -of_objects $pin]]
        }
    }
    return [lsort -unique $names]
}

proc feeding {cells} {
    set names {}
    foreach pin [get_fanin -to [get_pins -of_objects $cells -filter "lib_pin_name == D"] -startpoints_only -flat] {
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    return [lsort -unique $names]
}

proc bank_registers {bank} {
    return [registers "gen_slice\\\[$bank\\\]\\.u_bank\\..*"]
}

proc launch_registers {port bank} {
    set loaded [loaded_from [registers "gen_slice\\\[$port\\\]\\.u_front\\.gen_queue.*"]]
    set found {}
    foreach name [feeding [bank_registers $bank]] {
        if {$name in $loaded && ![string match *.u_bank.* $name]} {
            lappend found $name
        }
    }
    return [get_cells -quiet $found]
}

proc corrected_registers {bank} {
    return [get_cells -quiet [loaded_from [registers "gen_slice\\\[$bank\\\]\\.u_bank\\.read_data.*"]]]
}

proc capture_registers {port} {
    return [registers "gen_slice\\\[$port\\\]\\.u_reorder\\.capture.*"]
}

# Worst paths
# The paths end at D pins, so that a scan chain hop between the two slices is not taken for a crossbar path.
set summary {}
set missing {}
set report $report_dir/crossbar_${tag}_$corner.rpt
set handle [open $report w]
puts $handle "Crossbar paths between slice 0 and slice 7, $stage database, $corner corner, $parasitics\n"
close $handle
foreach {crossbar source target} {request 0 7 request 7 0 response 0 7 response 7 0} {
    if {$crossbar eq "request"} {
        set from [launch_registers $source $target]
        set to [bank_registers $target]
        set title "request crossbar, port $source launch register to bank $target input register"
    } else {
        set from [corrected_registers $source]
        set to [capture_registers $target]
        set title "response crossbar, bank $source corrected register to port $target capture register"
    }
    if {[llength $from] == 0 || [llength $to] == 0} {
        error "crossbar: no registers found for the $title"
    }
    set ends [get_pins -of_objects $to -filter "lib_pin_name == D"]
    set names {}
    foreach cell $from {
        lappend names [get_full_name $cell]
    }
    dict for {check side} [dict get $checks $corner] {
        # A register whose clock does not arrive ends no constrained path, so that is reported and fails the run.
        set paths [find_timing_paths -from $from -to $ends -path_delay $side -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            set line "$title: no constrained $check path ($corner corner)"
            lappend missing "$title, $check"
        } else {
            set line [format "%s: %s slack %.1f ps (%s corner)" $title $check \
                [get_property [lindex $paths 0] slack] $corner]
        }
        lappend summary $line
        puts "crossbar: $line"
        set handle [open $report a]
        puts $handle "$line"
        puts $handle "start registers: [join [lsort -dictionary $names] {, }]\n"
        close $handle
        report_checks -from $from -to $ends -path_delay $side -corner $corner -fields {slew capacitance fanout} \
            -format full_clock_expanded >> $report
    }
}

set handle [open $report_dir/crossbar_${tag}_$corner.txt w]
puts $handle [join $summary \n]
close $handle
puts "crossbar: paths in $report"
if {[llength $missing]} {
    error "crossbar: no constrained path for [join $missing {; }]"
}
