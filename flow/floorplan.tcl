# Floorplan: outline, scan flops, macros, pins, taps and power grid
source flow/setup.tcl
read_corners {slow fast}
read_kit_lefs
read_verilog $db_dir/synth.v
link_design $top
read_constraints func
set_layer_parasitics

# Outline
# The outline was fixed at RTL freeze (commit 1fb0035): that synthesis's cells and macros at the starting
# utilization of 50%, as a 4:1 rectangle of whole rows and of eight slices whose pitch is on the routing grids, gave
# 360 rows and a slice pitch of 113 grid steps. Every later synthesis keeps it, so that each release and speed grade
# has the same outline and pin places. The 750 ps synthesis is 50 um2 larger, and the derivation would have given it
# one row more.
set row_height 0.27
set slice_step 0.432
set core_height [expr {360 * $row_height}]
set slice_pitch [expr {113 * $slice_step}]
set core_width [expr {8 * $slice_pitch}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um, slice pitch %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height $slice_pitch]

# Synthesis buffers
# Timing repair buffers the placed netlist again, so ABC's buffers only get in the way.
remove_buffers

# Scan flops
source flow/scan.tcl
replace_scan_flops

# Macros, pins, taps and grid
source flow/macros.tcl
source flow/pins.tcl
source flow/taps.tcl
source flow/pdn.tcl

save_stage floorplan
report_design_area
