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
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
save_stage place
