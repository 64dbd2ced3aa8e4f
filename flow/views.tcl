# Hand-off views: a timing model for each corner (VIEW_CORNER), or the SDC of one mode (VIEW_MODE) of the grade
# that SDC_STEM names
source flow/setup.tcl
set view_dir $db_dir/views
set work_dir $::env(WORK_DIR)/views
file mkdir $view_dir $work_dir

# SDC of one mode
# The SDC sources the sign-off's port budget procedures, which a user of the block does not have, so we write the
# constraints out as the tool resolved them on this layout. That fixes the reference register of the port delays,
# chosen with every corner loaded as in sign-off.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_corners {slow typical fast}
    open_stage final
    read_spef $view_dir/$top.spef
    set ::clock_tree_built 1
    read_constraints $mode
    write_sdc -no_timestamp $view_dir/[file tail $sdc_stem]_$mode.sdc
    exit
}

set corner $::env(VIEW_CORNER)
read_corners $corner
open_stage final

# Parasitics
# The kit's extraction rules hold one corner, so the slow session extracts and the other corners read its SPEF.
if {$corner eq "slow"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $view_dir/$top.spef
}
read_spef $view_dir/$top.spef

# Timing model tables
set ::clock_tree_built 1
source flow/model_tables.tcl

# Abstract and netlist
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    write_verilog $view_dir/$top.v
}
