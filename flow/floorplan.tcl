# Floorplan: outline, scan flops, macros, pins, taps and power grid
source flow/setup.tcl
read_corners {slow fast}
read_kit_lefs
read_verilog $db_dir/synth.v
link_design $top
read_constraints func
set_layer_parasitics

# Outline
# The core holds the synthesized cells and macros at the starting utilization, as a 4:1 rectangle. Its height is
# a whole number of rows and its width a whole number of slices whose pitch is on the routing grids.
set synthesis [dict create]
set handle [open $::env(WORK_DIR)/synth/area.txt]
foreach line [split [string trim [read $handle]] \n] {
    dict set synthesis {*}$line
}
close $handle
set utilization $::env(UTILIZATION)
set core_area [expr {([dict get $synthesis std_cell_area_um2] + [dict get $synthesis macro_area_um2]) / $utilization}]
set row_height 0.27
set slice_step 0.432
set core_height [expr {round(sqrt($core_area / 4.0) / $row_height) * $row_height}]
set slice_pitch [expr {round(4.0 * $core_height / 8.0 / $slice_step) * $slice_step}]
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
