# Hold slack at FF with estimated parasitics against extracted ones, endpoint by endpoint
source flow/setup.tcl
set stage $::env(GAP_STAGE)
set estimate placement
if {[info exists ::env(GAP_ESTIMATE)]} {
    set estimate $::env(GAP_ESTIMATE)
}
set slack_limit 40

# Session
read_corners fast
open_stage $stage
set ::clock_tree_built 1
set_layer_parasitics

# The SDC is read after each change of parasitics, because the port delays count from the register nearest the mean
# clock arrival at that time.
proc endpoint_slacks {} {
    read_constraints func
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        dict set slacks [get_full_name $pin] [get_property $pin slack_min]
    }
    return $slacks
}

# Estimate
if {$estimate eq "global_routing"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set estimated [endpoint_slacks]

# Endpoint classes
set classes [dict create]
foreach pin [sta::endpoints] {
    set class other
    if {![$pin is_top_level_port]} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set port [get_property $pin lib_pin_name]
        if {[string match fake* $master]} {
            set class sram
        } elseif {[string match SDF* $master] && $port eq "SI"} {
            set class scan
        } elseif {[regexp {^(DFF|SDF)} $master] && $port eq "D"} {
            set class functional
        }
    }
    dict set classes [get_full_name $pin] $class
}

# Extracted
# Without GAP_SPEF the slacks come from the file that a run on another database wrote (GAP_REFERENCE), and only the
# endpoint names found in both are compared.
if {[info exists ::env(GAP_SPEF)]} {
    read_spef $::env(GAP_SPEF)
    set extracted [endpoint_slacks]
    set handle [open $report_dir/hold_slack_$stage.txt w]
    dict for {name slack} $extracted {
        puts $handle "$name $slack"
    }
    close $handle
    set source $::env(GAP_SPEF)
} else {
    set extracted [read_cell_slacks $::env(GAP_REFERENCE)]
    set source $::env(GAP_REFERENCE)
}

# Gaps
set common 0
set gaps [dict create all {}]
dict for {name slack} $estimated {
    if {![dict exists $extracted $name]} {
        continue
    }
    incr common
    set reference [dict get $extracted $name]
    if {![string is double -strict $slack] || ![string is double -strict $reference]
            || min($slack, $reference) >= $slack_limit} {
        continue
    }
    dict lappend gaps [dict get $classes $name] [expr {$slack - $reference}]
    dict lappend gaps all [expr {$slack - $reference}]
}

# Report
puts "hold_gap: $stage, $estimate estimate against $source, FF, func"
puts "hold_gap: [dict size $estimated] endpoints in $stage, [dict size $extracted] extracted, $common in both"
puts "hold_gap: estimate minus extracted slack (ps) at the endpoints under $slack_limit ps in either"
puts [format "%-12s %9s %8s %8s %8s %8s %8s" class endpoints 50% 90% 95% 99% 100%]
foreach class {scan functional sram other all} {
    if {![dict exists $gaps $class] || [llength [dict get $gaps $class]] == 0} {
        puts [format "%-12s %9d" $class 0]
        continue
    }
    set values [lsort -real [dict get $gaps $class]]
    set count [llength $values]
    set line [format "%-12s %9d" $class $count]
    foreach percent {50 90 95 99 100} {
        set rank [expr {max(1, int(ceil($percent * $count / 100.0)))}]
        append line [format " %8.1f" [lindex $values $rank-1]]
    }
    puts $line
}
