# Timing ECO on the routed block: threshold-voltage swaps on extracted parasitics
# Cells of one kind share their layout across the three flavours, so a swap keeps every wire. A repair that adds or
# resizes cells has to reroute their nets, and on run 5 the incremental detailed route of 1,496 such nets started from
# 775,825 violations, so this stage only swaps. flow/eco_hold.tcl runs before it and mends hold the same way.
source flow/setup.tcl
read_corners slow
open_stage eco_hold
set ::clock_tree_built 1
set_layer_parasitics
set_cell_choices

# Parasitics of the routed wires, from flow/extract.tcl, and the hold slack at FF of every cell after the hold
# swaps, from flow/eco_slack.tcl
read_spef $::env(WORK_DIR)/eco/route.spef
read_constraints func
set hold [read_cell_slacks $::env(WORK_DIR)/eco/eco_hold_fast.slack]
report_stage_timing eco_before

# Swaps
# repair_timing -sequence vt_swap stopped with a segmentation fault in VTSwapSpeedMove::replaceCell on this
# database (run 6), so the swaps are made here. Every RVT cell on a path under the margin takes its LVT twin, a
# round at a time, and once no RVT cell is left on those paths the LVT cells take their SLVT twins. Run 6 and run 7
# moved the signed-off setup slack by 33 ps between clean runs, and extraction reads about 25 ps better than the
# global routes that the repair before it saw, so a 10 ps margin is kept here.
# A swap speeds up every path through the cell, so a cell whose output has less than 15 ps of hold slack at FF is
# left alone. The slack read from the file is from before this stage, so each swap takes its cost off the cell's
# figure, and a cell can take both steps only where its slack allows both. In run 28 the flop u_agent.take_word[1]
# went from RVT to SLVT on its 21.4 ps, and its scan path into slice 0's queue then missed hold at FF by 0.15 fs.
set setup_margin 10
set hold_guard 15
set hold_cost 8
set flop_hold_cost 12
proc spend_hold {name master} {
    global hold hold_cost flop_hold_cost
    if {[dict exists $hold $name]} {
        set cost [expr {[regexp {^(SDF|DFF)} $master] ? $flop_hold_cost : $hold_cost}]
        dict set hold $name [expr {[dict get $hold $name] - $cost}]
    }
}

set db [ord::get_db]
set swaps [dict create R 0 L 0]
foreach {from to} {R L L SL} {
    for {set round 1} {$round <= 20} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $setup_margin]
        set cells [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                # The start of an input path is a port, which has no cell of its own: asked for its cells, OpenSTA
                # gives every cell on the port's net, which were four in run 27 once the repair had cloned the
                # input buffer of cfg_in_last.
                set pin [get_property $point pin]
                if {[string first / [get_full_name $pin]] < 0} {
                    continue
                }
                if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
                    dict set cells [get_full_name $cell] $cell
                }
            }
        }

        # The path objects go stale at the next timing update, so the swaps come after them.
        set candidates [dict create]
        dict for {name cell} $cells {
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst isBlock] || ![string match *_ASAP7_75t_$from [[$inst getMaster] getName]]} {
                continue
            }
            if {[dict exists $hold $name] && [dict get $hold $name] < $hold_guard} {
                continue
            }
            dict set candidates $name $inst
        }
        puts "eco, $from to $to, round $round: [llength $paths] endpoints under the margin,\
            [dict size $candidates] cells to swap"
        if {[dict size $candidates] == 0} {
            break
        }
        set swapped 0
        dict for {name inst} $candidates {
            set master [[$inst getMaster] getName]
            set twin [$db findMaster [regsub "_$from\$" $master _$to]]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                dict incr swaps $from
                incr swapped
                spend_hold $name $master
            }
        }
        if {$swapped == 0} {
            break
        }
    }
}
puts "eco: [dict get $swaps R] cells swapped from RVT to LVT, [dict get $swaps L] from LVT to SLVT"

# Slew
# The route stage's electrical repair reads global routes, and detailed routing lengthens some nets beyond its 25%
# margin. In run 24 the QN net of bank_result[247], an SDFHx1 driving the response bus buffer and the next scan
# input, took 25.9 fF and 335.9 ps at SS against the specification's 320 ps, where its LVT cell had 24.4 fF of
# route to drive. A faster twin of the driver mends such a net in place: the SLVT flop read 0.3 ps under the
# limit on the same wires. So every pin over 300 ps at SS gets its driver's next faster twin, where the driver's
# hold slack allows it, as for the setup swaps.
set slew_target 300
set slew_report $report_dir/eco.slew.rpt
set_max_transition $slew_target [current_design]
set electrical 0
for {set round 1} {$round <= 2} {incr round} {
    sta::delays_invalid
    report_check_types -max_slew -violators > $slew_report
    set drivers [dict create]
    set handle [open $slew_report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver ne ""} {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    close $handle
    set swapped 0
    dict for {name cell} $drivers {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L)$} $master -> flavour]} {
            puts "eco, slew, round $round: $name ($master) has no faster twin"
            continue
        }
        if {[dict exists $hold $name] && [dict get $hold $name] < $hold_guard} {
            puts [format "eco, slew, round %d: %s kept for its hold slack of %.1f ps" $round $name [dict get $hold $name]]
            continue
        }
        set twin [$db findMaster [regsub "_$flavour\$" $master [dict get {R _L L _SL} $flavour]]]
        $inst swapMaster $twin
        incr swapped
        spend_hold $name $master
    }
    puts "eco, slew, round $round: [dict size $drivers] drivers of pins over $slew_target ps, $swapped swapped"
    incr electrical $swapped
    if {$swapped == 0} {
        break
    }
}
puts "eco: $electrical drivers swapped for slew"

# The worst slack that OpenSTA keeps up to date across swapMaster read -696 ps after swaps on run 6's routed
# database, where a new session on the saved database read +10 ps, so the delays are computed again before the
# report.
sta::delays_invalid
report_stage_timing eco
save_stage eco
