# Fill, final database, DEF and netlist
source flow/setup.tcl
read_corners slow
open_stage eco

# Fill
# The filler placement needs a filler of each implant that it meets, and the kit's filler list leaves SLVT out. Run
# 12's ECO stage was the first to swap cells to SLVT (five of them), and its fill stopped at DPL-0050.
set fillers $filler_cells
if {[lsearch $vt_list SLVT] >= 0} {
    set slvt_tag [dict get $vt_tags SLVT]
    lappend fillers FILLERxp5_ASAP7_75t_$slvt_tag FILLER_ASAP7_75t_$slvt_tag
}
filler_placement $fillers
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
