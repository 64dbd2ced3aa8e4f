# Hand-off views of one corner: timing model, and from the slow corner also the abstract, netlist, SPEF and SDC
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
read_corners $corner
open_stage final
set view_dir $db_dir/views
file mkdir $view_dir

# Parasitics from the kit's extraction rules, which hold one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/$top.spef
read_spef $view_dir/$top.spef

# Timing model
# The model is written without the SDC's port drivers, because write_timing_model counts the clock port's
# driving cell into every arc and the chip's own clock buffer would then be counted twice.
set ::clock_tree_built 1
set handle [open constraints/$top\_func.sdc]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $text {} text
set handle [open $view_dir/$top\_model.sdc w]
puts $handle $text
close $handle
read_sdc $view_dir/$top\_model.sdc
write_timing_model -library_name $top\_$corner -cell_name $top $view_dir/$top\_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    write_verilog $view_dir/$top.v
    file copy -force constraints/$top\_func.sdc constraints/$top\_shift.sdc $view_dir
}
