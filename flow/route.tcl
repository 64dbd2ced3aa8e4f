# Global routing, repair on routed estimates and detailed routing
source flow/setup.tcl
read_corners {slow fast}
open_stage cts
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_cell_choices

# Signals on M2 to M7, clocks from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route.congestion.rpt -verbose

# Repair on global routes
# A last repair_design follows the timing repair, which can leave a net over the slew limit where it took a buffer
# out or sized a driver down (run 5 kept 440 such pins to detailed routing, its worst setup path among them).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing global_route
save_stage global_route

# Detailed routing
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

save_stage route
