# Fill, final database, DEF and netlist
source flow/setup.tcl
read_corners slow
open_stage eco

filler_placement $filler_cells
check_placement -verbose

# Port net names
# Synthesis names each output register after the port bit it drives, so the register cfg_out_data[0] and the port
# net cfg_out_data[0] share a name, and a SPEF reader then takes the net's nodes for pins of the register. The
# parasitics of all 480 output nets were lost that way. The port nets get a name of their own.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {[$block findInst [string map {[ \\[ ] \\]} $name]] ne "NULL"} {
        $net rename [string map {[ _ ] {}} $name]_port
    }
}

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
