# Timing ECO on the routed block: repair on extracted parasitics, then route only what changed
# Global-route estimates missed the routed wires by up to 170 ps on the crossbar broadcast nets, so the last
# repairs are made here, on the kit's extraction of the real wires.
source flow/setup.tcl
read_corners {slow fast}
open_stage route
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_cell_choices
set block [ord::get_db_block]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $::env(WORK_DIR)/eco/route.spef
file mkdir [file dirname $spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_stage_timing eco_before

# Cells as they stand before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 3
detailed_placement

# Every net on a new, resized or moved cell loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"

# Timing on the new wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_stage_timing eco
save_stage eco
