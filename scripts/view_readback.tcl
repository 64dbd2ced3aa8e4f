# Read-back of the hand-off views: the block's abstract and one corner's timing models under an empty top, or with
# READBACK_FLAT=1 the final database timed flat with the same budgets, compared with the top's slack
source flow/kit.tcl
set top $::env(TOP)
set corner $::env(READBACK_CORNER)
set view_dir $::env(DB_DIR)/views
if {[info exists ::env(READBACK_VIEWS)]} {
    set view_dir $::env(READBACK_VIEWS)
}
set work_dir $::env(WORK_DIR)/readback
file mkdir $work_dir
set flat [expr {[info exists ::env(READBACK_FLAT)] && $::env(READBACK_FLAT)}]
set_thread_count $::env(THREADS)

set failures 0
proc fail {message} {
    puts "readback: FAIL $message"
    incr ::failures
}

if {$flat} {
    source flow/setup.tcl
    read_corners $corner
    open_stage final
    read_spef $view_dir/$top.spef
    set pin_prefix ""
} else {
    # Physical and timing views
    read_lef $tech_lef
    foreach file $cell_lefs {
        read_lef $file
    }
    read_lef $view_dir/$top.lef
    # The late library is the corner's max library and the early one its min library.
    read_liberty -max $view_dir/$top\_$corner.lib
    read_liberty -min $view_dir/$top\_$corner\_early.lib
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    foreach file [kit_liberty $kit_corner] {
        if {[string match *INVBUF* [file tail $file]]} {
            read_liberty $file
        }
    }
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "readback: $view_dir/$top.lef holds no macro $top"
    }
    foreach name [list $top\_$corner $top\_$corner\_early] {
        set library [get_libs $name]
        if {$library eq ""} {
            error "readback: $view_dir holds no library $name"
        }
        if {[$library find_liberty_cell $top] eq "NULL"} {
            error "readback: the library $name holds no cell $top"
        }
    }
    set cell [[get_libs $top\_$corner] find_liberty_cell $top]

    # Pins of both views
    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
        dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [$mterm getSigType]]
    }
    set liberty_pins [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                set bit [$bits next]
                dict set liberty_pins [$bit bus_name] [get_property $bit direction]
            }
            $bits finish
        } else {
            dict set liberty_pins [$port bus_name] [get_property $port direction]
        }
    }
    $ports finish

    set counts [dict create]
    foreach name [lsort -dictionary [dict keys $lef_pins]] {
        lassign [dict get $lef_pins $name] lef_direction use
        if {![dict exists $liberty_pins $name]} {
            fail "pin $name is in the LEF view but not in the Liberty view"
            continue
        }
        set liberty_direction [dict get $liberty_pins $name]
        if {$use in {POWER GROUND}} {
            if {$liberty_direction ne [string tolower $use]} {
                fail "supply pin $name is [string tolower $use] in the LEF view and $liberty_direction in the Liberty view"
            } else {
                puts "readback: supply pin $name is [string tolower $use] in both views"
            }
            continue
        }
        if {$lef_direction ne $liberty_direction} {
            fail "pin $name is $lef_direction in the LEF view and $liberty_direction in the Liberty view"
            continue
        }
        dict incr counts $lef_direction
    }
    foreach name [lsort -dictionary [dict keys $liberty_pins]] {
        if {![dict exists $lef_pins $name]} {
            fail "pin $name is in the Liberty view but not in the LEF view"
        }
    }
    if {![dict size $counts] || [llength [lsearch -all -inline -regexp [dict values $liberty_pins] {^(power|ground)$}]] != 2} {
        fail "the Liberty view needs one power and one ground pin and a signal pin in both views"
    }
    if {![dict size $counts]} {
        fail "no signal pin is in both views"
    }
    puts "readback: [tcl::mathop::+ {*}[dict values $counts]] signal pins agree in both views ([join [lmap {direction count} $counts {list $count $direction}] {, }])"

    # Empty top
    # Bus pins become bus ports of the same name, so the SDC's port patterns match the top as they match the block.
    set widths [dict create]
    set directions [dict create]
    foreach name [dict keys $lef_pins] {
        lassign [dict get $lef_pins $name] direction use
        if {$use in {POWER GROUND}} {
            continue
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict set widths $base [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
        } else {
            set base $name
            dict set widths $base 0
        }
        dict set directions $base $direction
    }
    set verilog $work_dir/readback_top_$corner.v
    set handle [open $verilog w]
    puts $handle "module readback_top ([join [lsort [dict keys $widths]] {, }]);"
    foreach base [lsort [dict keys $widths]] {
        set width [dict get $widths $base]
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $handle "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [lsort [dict keys $widths]] {string cat ".$base" "($base)"}]
    puts $handle "  $top u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $verilog
    link_design readback_top
    set pin_prefix u_block/
}

# Port budgets of the functional SDC
# The SDC runs in a child interpreter whose commands only record their words, and the records are then applied
# to the design. The block counts its budgets from the mean clock arrival at its registers, while a top counts them
# from its clk pin, so both sessions here count them from the clk pin, and the block's own clock insertion shows in
# every slack below.
set recorder [interp create]
set records {}
proc record {command args} {
    lappend ::records [list $command $args]
    return ""
}
proc object {command args} {
    return [list OBJECT $command $args]
}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell set_load
                 set_timing_derate set_input_delay set_output_delay set_max_delay set_false_path source} {
    interp alias $recorder $command {} record $command
}
foreach command {get_ports get_clocks get_lib_cells all_inputs all_outputs} {
    interp alias $recorder $command {} object $command
}
interp alias $recorder at_mean_arrival {} list -clock
$recorder eval {set ::clock_tree_built 1}
set sdc $::env(SDC_STEM)_func.sdc
set handle [open $sdc]
$recorder eval [read $handle]
close $handle
interp delete $recorder

proc resolve {word} {
    if {[llength $word] == 3 && [lindex $word 0] eq "OBJECT"} {
        return [[lindex $word 1] {*}[lindex $word 2]]
    }
    return $word
}

proc port_names {objects} {
    return [lmap port $objects {get_full_name $port}]
}

set clock_ports {}
set groups [dict create]
set hold_free {}
set left_out [dict create]
foreach entry $records {
    lassign $entry command words
    switch $command {
        source {
            dict incr left_out $command
            continue
        }
        set_timing_derate {
            # The SRAM derates name cells that only the flat design has.
            set target [lindex $words end]
            if {[llength $target] == 3 && [lindex $target 0] eq "OBJECT" && ![llength [resolve $target]]} {
                dict incr left_out "$command on no cell"
                continue
            }
        }
        create_clock {
            set clock_ports [concat $clock_ports [port_names [resolve [lindex $words end]]]]
        }
        set_input_delay - set_output_delay {
            set key [lindex $words end]
            dict set groups $key direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
            set value [lindex $words end-1]
            foreach side {max min} {
                if {"-$side" in $words || !("-max" in $words || "-min" in $words)} {
                    dict set groups $key $side $value
                }
            }
        }
        set_false_path {
            if {"-hold" in $words && [set at [lsearch -exact $words -from]] >= 0} {
                set hold_free [concat $hold_free [port_names [resolve [lindex $words $at+1]]]]
            }
        }
    }
    $command {*}[lmap word $words {resolve $word}]
}
if {[dict size $left_out]} {
    set words [lmap {command count} $left_out {string cat "$count $command"}]
    puts "readback: left out of $sdc: [join $words {, }]"
}

# The model holds the block's derated delays, so the top's derates must leave the block's arcs as they are.
if {!$flat} {
    set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
}
if {![llength $clock_ports]} {
    fail "$sdc creates no clock on a port"
}

# Arcs and slack per port group
# The model gives setup and hold checks to each input and clock-to-output arcs to each output.
proc arc_roles {pin} {
    set roles [dict create]
    foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
        if {[$edge role] ne "wire"} {
            dict incr roles [$edge role]
        }
    }
    return $roles
}

proc worst_path {ports direction side} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $side]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $side]
    }
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set end [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    return [list [get_property $path slack] [get_full_name $end]]
}

set budgeted {}
set slacks [dict create]
puts "readback: port groups of $sdc at the $corner corner, [expr {$flat ? "flat" : "by the models"}], times in ps"
puts [format "  %5s %6s %6s  %-20s  %-24s  %-24s  %s" ports max min arcs "setup slack" "hold slack" group]
dict for {key group} $groups {
    set ports [resolve $key]
    set names [port_names $ports]
    set label [join [lindex $key 2] " "]
    set budgeted [concat $budgeted $names]
    set direction [dict get $group direction]
    set arcs [dict create]
    foreach name $names {
        if {$flat} {
            break
        }
        set pin [get_pins -quiet u_block/$name]
        if {$pin eq ""} {
            fail "$name is no pin of the macro under the top"
            continue
        }
        set roles [arc_roles $pin]
        if {![dict size $roles]} {
            fail "$name has no arc in the model"
        }
        dict for {role count} $roles {
            dict incr arcs $role $count
        }
    }
    set results {}
    foreach side {max min} {
        set worst [worst_path $ports $direction $side]
        if {![llength $worst]} {
            if {$side eq "min" && [llength [lmap name $names {expr {$name in $hold_free ? [continue] : $name}}]] == 0} {
                lappend results "none, false path"
                continue
            }
            fail "$label has no [dict get {max setup min hold} $side] path"
            lappend results none
            continue
        }
        lassign $worst slack end
        lappend results [format "%.1f %s" $slack $end]
        dict set slacks $label $side $slack
    }
    set arc_text [join [lmap {role count} $arcs {string cat "$count $role"}] ", "]
    puts [format "  %5d %6s %6s  %-20s  %-24s  %-24s  %s" [llength $names] [dict get $group max] \
        [dict get $group min] $arc_text {*}$results $label]
}
if {![dict size $groups]} {
    fail "$sdc gives no port a budget"
}
set handle [open $work_dir/slack_$corner\_[expr {$flat ? "flat" : "model"}].tsv w]
dict for {label sides} $slacks {
    dict for {side slack} $sides {
        puts $handle "$label\t$side\t$slack"
    }
}
close $handle

# Flat against the models
# The models must never give a group more slack than the flat analysis, and at most 5 ps less.
if {$flat} {
    set handle [open $work_dir/slack_$corner\_model.tsv]
    set model [dict create]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] label side slack
        dict set model $label $side $slack
    }
    close $handle
    puts "readback: worst slack of each port group, the models less the flat analysis, ps"
    dict for {label sides} $slacks {
        dict for {side slack} $sides {
            if {![dict exists $model $label $side]} {
                fail "$label has a [dict get {max setup min hold} $side] path flat but none by the models"
                continue
            }
            set gap [expr {[dict get $model $label $side] - $slack}]
            set verdict ok
            if {$gap > 0.005} {
                set verdict "FAIL, the models are optimistic"
                incr ::failures
            } elseif {$gap < -5.0} {
                set verdict "FAIL, the models are more than 5 ps pessimistic"
                incr ::failures
            }
            puts [format "  %-5s %8.2f flat %8.2f models %6.2f  %s  %s" [dict get {max setup min hold} $side] \
                $slack [dict get $model $label $side] $gap $label $verdict]
        }
    }
    dict for {label sides} $model {
        dict for {side slack} $sides {
            if {![dict exists $slacks $label $side]} {
                fail "$label has a [dict get {max setup min hold} $side] path by the models but none flat"
            }
        }
    }
    if {$failures} {
        puts "readback: FAIL, $failures problems of the $corner models against the flat analysis"
        exit 1
    }
    puts "readback: PASS, the $corner models against the flat analysis"
    exit
}

foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {[lindex [dict get $lef_pins $name] 1] in {POWER GROUND} || $name in $budgeted || $name in $clock_ports} {
        continue
    }
    set pin [get_pins -quiet u_block/$name]
    if {$pin eq ""} {
        fail "$name is no pin of the macro under the top"
        continue
    }
    set roles [arc_roles $pin]
    if {[dict size $roles]} {
        fail "$name has arcs in the model but no budget in $sdc"
    } else {
        puts "readback: $name has no arc in the model and no budget"
    }
}

# Clock insertion that the model carries
# The model's clock tree path arcs show as the internal latency of the macro's clock pin.
set report $work_dir/clock_latency_$corner.rpt
report_clock_latency -include_internal_latency > $report
set handle [open $report]
set found 0
set edge ""
foreach line [split [read $handle] \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
        continue
    }
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+internal clock latency} $line -> early late]} {
        puts [format "readback: clock insertion in the model, %s edge, %.1f to %.1f ps" $edge $early $late]
        if {$late > 0} {
            incr found
        }
    }
}
close $handle
if {!$found} {
    fail "the model carries no clock insertion at [join $clock_ports {, }] (see $report)"
}

if {$failures} {
    puts "readback: FAIL, $failures problems with the $corner views"
    exit 1
}
puts "readback: PASS, $corner views of $top"
