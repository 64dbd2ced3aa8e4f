# OpenROAD session setup shared by every stage
source flow/kit.tcl
suppress_message STA 1212
# The spare cells are dont_touch and were joined to the supplies when they were made, and every later global_connect
# names each of them.
suppress_message ODB 383

set top $::env(TOP)
set db_dir $::env(DB_DIR)
set report_dir $::env(WORK_DIR)/reports
file mkdir $db_dir $report_dir
set_thread_count $::env(THREADS)

# Timing corners by name: slow (SS), typical (TT) and fast (FF)
# The SRAM views are typical only, so the same file serves every corner and the SDC derates it.
proc read_corners {names} {
    set kit_corners [dict create slow SS typical TT fast FF]
    define_corners {*}$names
    foreach name $names {
        foreach file [concat [kit_liberty [dict get $kit_corners $name]] $::macro_liberty] {
            read_liberty -corner $name $file
        }
    }
}

# Stage databases
proc read_kit_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

proc open_stage {stage} {
    read_db $::db_dir/$stage.odb
}

proc save_stage {stage} {
    global_connect
    write_db $::db_dir/$stage.odb
}

# Constraints of one mode, of the grade that the flow builds (SDC_STEM)
# After the clock tree is built the SDC sets propagated clocks and counts port delays from the tree.
set sdc_stem $::env(SDC_STEM)
proc read_constraints {mode} {
    read_sdc $::sdc_stem\_$mode.sdc
}

# Parasitic estimates
# The kit gives M8 and M9 no resistance, which stops the drop analysis, so we use the extraction rules' values.
proc set_layer_parasitics {} {
    source $::kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

proc set_cell_choices {} {
    set_dont_use [concat $::dont_use_cells $::slvt_cells]
}

# The kit's delay cells are barred with the other small cells, but they fix hold in about half as many cells.
proc allow_delay_cells {} {
    unset_dont_use [get_lib_cells */HB*]
    set_dont_use $::slvt_cells
}

proc allow_slvt {} {
    unset_dont_use $::slvt_cells
    set_dont_use $::dont_use_cells
}

# Clock pins of the registers on port paths: every flop that an input reaches without passing another register, and
# every flop that starts a path to an output, as sign-off counts them
# Up to release 1.2 only the register at the end of each port's worst path counted, 645 against sign-off's 843. Up to
# run 24 the scan ports were left out, 834 against 843, and the worst port register at SS in run 24's sign-off was
# spare_01_flop_0, the first flop of a chain, 31.5 ps before the mean, which the balance had not seen.
proc port_register_clock_pins {} {
    set flops [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        if {![string match fake* [get_property $cell ref_name]]} {
            dict set flops [get_full_name $cell] 1
        }
    }
    set pins {}
    foreach port [get_ports {lookup_* resp_* cfg_* scan_in* scan_out*}] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $ends {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $flops $cell]} {
                lappend pins $cell/CLK
            }
        }
    }
    return [lsort -unique $pins]
}

# Worst slack of each cell, as flow/eco_slack.tcl writes it, for the ECO steps' guards
proc read_cell_slacks {file} {
    set slacks [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        dict set slacks [lindex $line 0] [lindex $line 1]
    }
    close $handle
    return $slacks
}

# Timing summary of a stage at both corners
proc report_stage_timing {stage} {
    set file $::report_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded >> $file
    report_tns >> $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    foreach {check side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        puts [format "%s: %s worst slack %.1f ps, total negative slack %.1f ps" $stage $check $worst $total]
    }
    report_design_area
}
