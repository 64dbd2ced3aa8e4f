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
set slower [dict create SL L L R]
set db [ord::get_db]
set swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin]
    set path_cells {}
    foreach path $paths {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
                lappend cells [list [get_full_name $cell] $cell]
            }
        }
        lappend path_cells [lsort -unique -index 0 $cells]
    }

    # The path objects go stale at the next timing update, so the swaps come after them.
    set round_swaps 0
    foreach cells $path_cells {
        foreach entry [lreverse $cells] {
            lassign $entry name cell
            if {![dict exists $setup $name] || [dict get $setup $name] - $swap_cost < $setup_floor} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG)} $master] || ![regexp {_ASAP7_75t_(SL|L)$} $master -> flavour]} {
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
                    dict set setup $other [expr {[dict get $setup $other] - $swap_cost}]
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
