# Global placement and scan stitching
source flow/setup.tcl
read_corners {slow fast}
open_stage floorplan
read_constraints func
set_layer_parasitics
set_cell_choices

# The cells fill little more than a third of the free rows, so the target density keeps connected logic closer
# together than an even spread would.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Spare cells go in after global placement, so the placer spreads the logic as it would without them, and the
# spare flops join the chains.
source flow/spares.tcl
source flow/scan.tcl
stitch_scan_chains

save_stage global_place
