# Hold ECO on the routed block at FF: threshold-voltage swaps to slower cells on failing hold paths
# Like the setup swaps, these keep every wire. Each LVT or SLVT cell on a hold path under the margin takes its next
# slower twin (SLVT to LVT, LVT to RVT) where its own setup slack at SS allows. A swap costs about 8 ps at SS, so each
# swap takes 8 ps off the setup slack recorded for every cell on its path.
source flow/setup.tcl
read_corners fast
open_stage route
set ::clock_tree_built 1
read_spef $::env(WORK_DIR)/eco/route.spef
read_constraints func
report_stage_timing eco_hold_before

# Setup slack at SS of every cell, from flow/eco_slack.tcl
set setup [read_cell_slacks $::env(WORK_DIR)/eco/route_slow.slack]

set hold_margin 5
set setup_floor 10
set swap_cost 8

# Launching flip-flops
# A scan connection between two registers is a bare wire, so its hold path has no cell but the two flip-flops. Run 13
# missed hold by 1.4 ps at FF on one, bank_result[233] to slice 3's read_data[35]/SI, whose capture branch stands 34 ps
# late. The launching flip-flop may take its RVT twin, which adds about 6 ps of clock to output at FF, where its own
# output paths have 25 ps to spare at SS (about 20 ps of clock to output) and the path into its D input 10 ps (the
# larger setup time). The capturing flip-flop stays, since the RVT twin needs more hold time.
set flop_swap_cost 25
set flop_setup_cost 10
proc data_input_slack {cell} {
    global setup
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || ![regexp {/(D|SI)$} [get_full_name $pin]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set name [get_full_name [get_cells -of_objects $driver]]
            if {[dict exists $setup $name]} {
                set worst [expr {min($worst, [dict get $setup $name])}]
            }
        }
    }
    return $worst
}
set slower [dict create SL L L R]
set db [ord::get_db]
set swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin]
    set path_cells {}
    foreach path $paths {
        set cells {}
        set launch ""
        # A port has no cell of its own (see flow/eco.tcl), so its points are left out.
        set start [get_property $path startpoint]
        if {[string first / [get_full_name $start]] >= 0} {
            set launch [get_full_name [get_cells -of_objects $start]]
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
                set name [get_full_name $cell]
                lappend cells [list $name $cell [expr {$name eq $launch}]]
            }
        }
        lappend path_cells [lsort -unique -index 0 $cells]
    }

    # The path objects go stale at the next timing update, so the swaps come after them.
    set round_swaps 0
    foreach cells $path_cells {
        foreach entry [lreverse $cells] {
            lassign $entry name cell launching
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            set flop [regexp {^(SDF|DFF)} $master]
            set cost [expr {$flop ? $flop_swap_cost : $swap_cost}]
            if {![dict exists $setup $name] || [dict get $setup $name] - $cost < $setup_floor} {
                continue
            }
            if {$flop && (!$launching || [data_input_slack $cell] - $flop_setup_cost < $setup_floor)} {
                continue
            }
            if {[$inst isBlock] || [regexp {^ICG} $master] || ![regexp {_ASAP7_75t_(SL|L)$} $master -> flavour]} {
                continue
            }
            set twin [$db findMaster [regsub "_$flavour\$" $master _[dict get $slower $flavour]]]
            if {$twin eq "NULL"} {
                continue
            }
            $inst swapMaster $twin
            incr round_swaps
            foreach other [lmap entry $cells {lindex $entry 0}] {
                if {[dict exists $setup $other]} {
                    dict set setup $other [expr {[dict get $setup $other] - $cost}]
                }
            }
        }
    }
    puts "eco hold, round $round: [llength $paths] endpoints under the margin, $round_swaps cells swapped"
    incr swaps $round_swaps
    if {$round_swaps == 0} {
        break
    }
}
puts "eco hold: $swaps cells swapped to a slower flavour"

sta::delays_invalid
report_stage_timing eco_hold
save_stage eco_hold
