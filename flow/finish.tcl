# Fill, final database, DEF and netlist
source flow/setup.tcl
read_corners slow
open_stage route

filler_placement $filler_cells
check_placement -verbose

save_stage final
write_def $db_dir/final.def

# The netlist keeps taps out, since they have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $db_dir/final.v
