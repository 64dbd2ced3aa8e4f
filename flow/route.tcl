# Global routing, repair on routed estimates and detailed routing
source flow/setup.tcl
read_corners {slow fast}
open_stage cts
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_cell_choices

# insert_buffer stops with SIGFPE in Opendp::pointOffMacro in a session whose detailed placer is not set up.
detailed_placement

# Signals on M2 to M7, clocks from M4 up
# The routes are resistance-aware, as in the tree stage, so the clock nets follow the routes that the balance was
# measured on (see flow/clock.tcl).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -resistance_aware -congestion_report_file $report_dir/route.congestion.rpt \
    -verbose

# Hold delay where the repair stops
# repair_timing -hold leaves some input paths at RSZ-0064 (run 6: cfg_out_ready into cfg_out_last and the agent,
# -10 ps at FF once extracted), because a delay cell costs about twice as much setup at SS as it gives hold at FF.
# Each endpoint still under the margin at FF gets a chain of delay cells in front of it, as many as its hold
# deficit asks for and its setup slack at SS allows with 10 ps to spare. HB1xp67 gives about 16 ps at FF and 36 ps
# at SS with the 5% derates, driving one register. The setup slack on global routes is read with a credit of 20 ps,
# because extraction reads more: in run 17 cfg_out_ready into u_agent.state[0] needed 6.7 ps of hold with 20.4 to
# 39.3 ps of setup slack on global routes, got no cell, and missed hold at FF by 4.9 ps in sign-off with 50.0 ps of
# setup slack extracted. The ECO stage's setup swaps, on extracted parasitics, stand behind it.
# Where the register's own setup slack is short, the cells go in front of an input pin further back on the hold
# path, the nearest one whose setup slack allows them. In run 24 u_agent.high_word[26] needed 26.3 ps with -36.7 ps
# of setup at its D pin, which also carries the word load from cfg_in_valid, got no cell and missed hold by 16.5 ps
# in sign-off, while the data input of the mux in front of it had about 70 ps of setup slack.
# The SRAM input pins get a margin of their own (see below), passed as a list of pins in to_pins.
proc add_hold_delay {margin cell prefix {to_pins {}}} {
    set hold_step 15.0
    set setup_step 36.0
    set setup_credit 20.0
    set added 0
    set to [expr {[llength $to_pins] > 0 ? [list -to $to_pins] : {}}]
    # The path objects go stale at the next timing update, which the setup query below makes, so their endpoints,
    # slacks and cell input pins are read out first (reading them later crashed OpenSTA). The pins are kept as
    # objects, since a name with brackets reads as a pattern. The launching register's clock pin is left out, and so
    # is a pin on a net that a port drives, so that every input pin keeps its own buffer.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $margin {*}$to] {
        set endpoint [get_property $path endpoint]
        set inputs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {[string first / $name] < 0 || $name eq [get_full_name $endpoint] \
                || [get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
                continue
            }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver ne ""} {
                set inputs [linsert $inputs 0 $pin]
            }
        }
        lappend endpoints [list $endpoint [get_property $path slack] $inputs]
    }
    set moved 0
    foreach endpoint $endpoints {
        lassign $endpoint pin slack inputs
        # A cell put in for an earlier endpoint may sit on this path too, so the slack is read again.
        set slack [get_property $pin slack_min]
        set deficit [expr {$margin - $slack}]
        if {$deficit <= 0} {
            continue
        }
        set wanted [expr {int(ceil($deficit / $hold_step))}]
        set target $pin
        set setup [get_property $pin slack_max]
        set allowed [expr {int(floor(($setup + $setup_credit - 10.0) / $setup_step))}]
        foreach input $inputs {
            if {$allowed >= $wanted} {
                break
            }
            set input_setup [get_property $input slack_max]
            set input_allowed [expr {int(floor(($input_setup + $setup_credit - 10.0) / $setup_step))}]
            if {$input_allowed > $allowed} {
                set target $input
                set setup $input_setup
                set allowed $input_allowed
            }
        }
        set cells [expr {min($wanted, $allowed)}]
        if {$target ne $pin && $cells > 0} {
            incr moved
        }
        puts [format "hold delay: %s needs %.1f ps, setup slack %.1f ps at %s, %d of %d cells" \
            [get_full_name $pin] $deficit $setup [get_full_name $target] [expr {max($cells, 0)}] $wanted]
        for {set i 0} {$i < $cells} {incr i} {
            incr added
            insert_buffer -buffer_cell $cell -load_pins [list $target] -buffer_name ${prefix}_$added \
                -net_name ${prefix}_net_$added
        }
    }
    puts "hold delay: [llength $endpoints] endpoints under the margin, $added delay cells, $moved endpoints delayed\
        further back on their paths"
}

# Hold delay on input pins
# At 750 ps the configuration inputs keep 458 ps of budget, and the word registers behind them missed hold at FF
# by up to 5 ps with 40 to 50 ps of setup missing at SS (first 750 ps trial), because a delay cell in front of a
# register's D pin also delays the enable decode from cfg_in_valid. The short hold path starts at a data pin such
# as cfg_in_data[16], whose own paths into the registers are a mux long, so the delay cells go on the net behind
# that pin's input buffer instead, as many as the worst deficit among its endpoints asks for and the pin's own
# setup slack allows.
proc add_port_hold_delay {margin cell prefix} {
    set hold_step 15.0
    set setup_step 36.0
    set deficits [dict create]
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $margin] {
        set start [get_property $path startpoint]
        if {[string first / [get_full_name $start]] >= 0} {
            continue
        }
        set name [get_full_name $start]
        set deficit [expr {$margin - [get_property $path slack]}]
        if {![dict exists $deficits $name] || [dict get $deficits $name] < $deficit} {
            dict set deficits $name $deficit
        }
    }
    set added 0
    dict for {name deficit} $deficits {
        set port [get_ports $name]
        if {[get_property $port direction] ne "input" || $name in {clk rst_n}} {
            continue
        }
        set setup_path [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
        set setup [expr {$setup_path eq "" ? 1e3 : [get_property $setup_path slack]}]
        set wanted [expr {int(ceil($deficit / $hold_step))}]
        set allowed [expr {int(floor(($setup - 10.0) / $setup_step))}]
        set cells [expr {max(0, min($wanted, $allowed))}]
        puts [format "port hold delay: %s needs %.1f ps, setup slack %.1f ps, %d of %d cells" $name $deficit \
            $setup $cells $wanted]
        # The port drives its input buffer alone, and the delay cells go on the buffer's output net, one after
        # another in series.
        set buffer [[lindex [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] 0] getInst]
        set net [[[$buffer findITerm Y] getNet] getName]
        for {set i 0} {$i < $cells} {incr i} {
            incr added
            insert_buffer -buffer_cell $cell -net $net -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
        }
    }
    puts "port hold delay: [dict size $deficits] input pins start paths under the margin, $added delay cells"
}

# Repair on global routes, in two rounds
# Run 6's single round met setup on the estimates (+0.001 ps) and then lost 47 ps to the hold repair, the last
# electrical repair, legalization and the rerouting of the changed nets, so a second round repairs what those moved.
# The slew margin of 25% covers the gap between global-route estimates and extraction measured in run 6, where
# response crossbar nets repaired with a 10% margin came out up to 10% over the limit. scan_en leaves case analysis
# for the electrical repair, as in flow/place.tcl. SLVT is allowed only in a second setup pass, after the RVT and
# LVT cells have done what they can, so that it goes only to the paths that need it.
# The hold margins are the error of global-route estimates at FF against extraction (make hold-gap on run 24, the
# first database of this base): 10 ps for register inputs, where 95% of the functional inputs under 40 ps of slack read
# at most 6.0 ps optimistic (scan inputs 2.3 ps), and 34 ps for the SRAM inputs below.
# The port delays count from the register nearest the mean clock arrival, which the SDC picks when it is read, so it
# is read again on the routed estimates. Read on the bare netlist, it picked a register 17 ps from sign-off's at FF
# (run 6), and the configuration inputs' hold read that much worse than sign-off's.
# SRAM input pins read worse once extracted than register inputs do: in run 9, sign-off's hold slack at FF on the
# 1,760 timed SRAM input pins stood 4.2 ps below the global-route estimate on average, 16.2 ps below it at the 5th
# percentile and 28.6 ps at worst, and the two pins that met 10.3 and 11.0 ps on global routes failed at -4.5 and
# -2.6 ps. Their paths have setup slack to spare (the write data paths about 350 ps at SS at 750 ps), so the SRAM
# inputs get delay cells up to their own margin, after the repair has brought everything to the register margin. The
# margin is run 24's 99th percentile of the estimate's optimism at the SRAM inputs, 33.4 ps (95th 19.7 ps).
# Run 20's routes had read 47.4 ps, and a 48 ps margin put 1,188 delay cells on the SRAM pins in the first 750 ps
# trial, against 440 at the earlier 24 ps.
set register_hold_margin 10
set sram_hold_margin 34
set sram_input_pins {}
foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend sram_input_pins $pin
        }
    }
}
puts "route: [llength $sram_input_pins] SRAM input pins"

# The incremental router can stop on its own bookkeeping: in run 26 the second round's setup repair ended on
# GRT-0228 (an edge usage of 65535, below zero, before any move was made). A round that stops so keeps the repairs
# made up to then, and a full route of the netlist as it stands replaces the incremental one.
foreach round {1 2} {
    estimate_parasitics -global_routing
    read_constraints func
    global_route -start_incremental
    set stopped [catch {
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 25 -cap_margin 25
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -setup -setup_margin 10 -repair_tns 100
        allow_slvt
        repair_timing -setup -setup_margin 10 -repair_tns 100
        set_cell_choices
        allow_delay_cells
        repair_timing -hold -hold_margin $register_hold_margin
        add_port_hold_delay $register_hold_margin HB1xp67_ASAP7_75t_R port_hold_delay_$round
        add_hold_delay $register_hold_margin HB1xp67_ASAP7_75t_R hold_delay_$round
        add_hold_delay $sram_hold_margin HB1xp67_ASAP7_75t_R sram_hold_delay_$round $sram_input_pins
        set_cell_choices
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 25 -cap_margin 25
        set_case_analysis 0 [get_ports scan_en]
    } message]
    set_case_analysis 0 [get_ports scan_en]
    set_cell_choices
    detailed_placement
    # The incremental route cannot move the nets that it did not change, and in the first 750 ps trial it stopped
    # on congestion (GRT-0116) after a full route of the same placement had needed 11 extra passes to clear 0
    # overflow, while a rerun of the same round with 1,188 more delay cells ended clean. So the rounds go on with
    # what is left, which the report names, and the detailed router and sign-off's routing check judge it.
    set congestion_report $report_dir/route.congestion_repair_$round.rpt
    file delete $congestion_report
    if {$stopped} {
        puts "route: round $round stopped ($message), routed again in full"
        catch {global_route -end_incremental}
        global_route -congestion_iterations 30 -resistance_aware -allow_congestion \
            -congestion_report_file $congestion_report
    } else {
        global_route -end_incremental -resistance_aware -allow_congestion -congestion_report_file $congestion_report
    }
    if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
        puts "route: round $round ended with congestion, see $congestion_report"
    }
    estimate_parasitics -global_routing
    report_stage_timing global_route_$round
}
save_stage global_route

# Detailed routing
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

save_stage route
