# ASAP7 kit files and cell choices, shared by the Yosys and OpenROAD scripts

set kit_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(KIT_DIR)]} {
    set kit_dir $::env(KIT_DIR)
}
set kit_lib_dir $kit_dir/lib/NLDM

# Threshold flavours, the first one gives the flops, ties and clock buffers
# SLVT is loaded but barred below, and only the last repairs take it (flow/route.tcl and flow/eco.tcl), so that its
# share stays far under the 25% cap.
set vt_list {LVT RVT SLVT}
if {[info exists ::env(VT)] && $::env(VT) ne ""} {
    set vt_list $::env(VT)
}
set vt_tags [dict create LVT L RVT R SLVT SL]
set primary_tag [dict get $vt_tags [lindex $vt_list 0]]

# Liberty files of one corner (SS, TT or FF) for every flavour in use
proc kit_liberty {corner} {
    global kit_lib_dir vt_list vt_tags
    set files {}
    foreach vt $vt_list {
        set tag [dict get $vt_tags $vt]
        lappend files $kit_lib_dir/asap7sc7p5t_AO_${tag}VT_${corner}_nldm_211120.lib.gz
        lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz
        lappend files $kit_lib_dir/asap7sc7p5t_OA_${tag}VT_${corner}_nldm_211120.lib.gz
        lappend files $kit_lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz
        lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# SRAM macros, with typical-only Liberty files
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_liberty {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_liberty $kit_lib_dir/$master.lib
    lappend macro_lefs $kit_dir/lef/$master.lef
}

# Physical views
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
    set tag [dict get $vt_tags $vt]
    lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set site asap7sc7p5t
set klayout_tech $kit_dir/KLayout/asap7.lyt
set rcx_rules $kit_dir/rcx_patterns.rules

# Cells the tools may not pick
# DFFHQx4 has no scan twin, and scan flops and clock gates are only placed on purpose. The stronger scan flops stay
# allowed, so that the repairs can size up a flop that drives a crossbar bus (124 ps at 160 ps of slew from an
# SDFHx1 on run 22's response crossbar at 750 ps).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx1_* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
set slvt_cells *_ASAP7_75t_SL

# Named cells
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_low_cell TIELOx1_ASAP7_75t_$primary_tag
set buffer_cell BUFx2_ASAP7_75t_$primary_tag
set clock_buffers [list BUFx12_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx4_ASAP7_75t_$primary_tag]
set clock_root_buffer BUFx24_ASAP7_75t_$primary_tag
set filler_cells {}
foreach vt [lsearch -all -inline -not $vt_list SLVT] {
    set tag [dict get $vt_tags $vt]
    lappend filler_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
