# Timing ECO on the routed block: threshold-voltage swaps on extracted parasitics
# An LVT and an RVT cell of one kind share their layout, so a swap keeps every wire. A repair that adds or resizes
# cells has to reroute their nets, and on run 5 the incremental detailed route of 1,496 such nets started from
# 775,825 violations, so this stage only swaps. It does not mend hold, which needs added delay.
source flow/setup.tcl
read_corners {slow fast}
open_stage route
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_cell_choices

# Parasitics of the routed wires, from flow/extract.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(WORK_DIR)/eco/route.spef
}
report_stage_timing eco_before

# Swaps
# repair_timing -sequence vt_swap stopped with a segmentation fault in VTSwapSpeedMove::replaceCell on this
# database (run 6), so the swaps are made here: every RVT cell on a failing setup path takes its LVT twin, a round
# at a time, until no path fails or none has an RVT cell left.
set db [ord::get_db]
set swaps 0
for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set candidates [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            # The start of an input path is a port, which has no cell.
            set pin [get_property $point pin]
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {[string match *_ASAP7_75t_R $master]} {
                dict set candidates [$inst getName] $inst
            }
        }
    }
    puts "eco, round $round: [llength $paths] failing endpoints, [dict size $candidates] RVT cells on their paths"
    if {[dict size $candidates] == 0} {
        break
    }
    dict for {name inst} $candidates {
        set twin [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
        if {$twin eq "NULL"} {
            error "eco: no LVT twin of [[$inst getMaster] getName]"
        }
        $inst swapMaster $twin
        incr swaps
    }
}
puts "eco: $swaps cells swapped from RVT to LVT"

report_stage_timing eco
save_stage eco
