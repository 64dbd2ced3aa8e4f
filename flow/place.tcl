# Port buffers, electrical and setup repair, and detailed placement
source flow/setup.tcl
read_corners {slow fast}
open_stage global_place
read_constraints func
set_layer_parasitics
set_cell_choices

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
insert_buffer -buffer_cell $buffer_cell -net scan_en -buffer_name scan_en_port_buffer

# Repair
# scan_en is constant under case analysis in both modes, and repair_design then leaves its 10,000 loads on the port
# buffer. We lift the case analysis for the repair, so that the net gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
save_stage place
