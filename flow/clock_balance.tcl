# Clock arrival balancing, sourced by the clock tree stage after the tree is built, on placement estimates
# Every register on a port path must stand within 30 ps of the mean clock arrival of all registers, and the hold
# paths between gated and free branches carry their whole difference. The tree builder balances the branches only
# on its own wire model: once routed (run 5, SS) the free registers arrived 207 to 560 ps after the clk pin and the
# gated groups 303 to 451 ps, with 160 ps between a bank's return registers and the crossbar selects that take
# their scan data. A buffer cannot make a branch earlier, so the target is the arrival that most registers already
# reach, and each branch whose registers all arrive earlier gets buffers ahead of it, enough to bring its latest
# register to the target. The branch is taken as high in the tree as it can be, so one insertion moves a whole
# group, and the next round goes down into the branches that still have early registers.
# A branch whose delay is mostly wire stands early at SS and late at FF, because the cells slow down more than the
# wire between the corners. In run 11 the balance on global routes, which read SS alone, put a 41.5 ps buffer ahead
# of the configuration agent's branch below a long BUFx8 net, and at FF those registers came 99 ps after the
# register that the port delays count from (hold -31.5 ps). A branch now gets only the delay that it lacks at both
# corners, the FF deficit scaled to SS picoseconds by the ratio of the two targets.
set clock_balance_share 0.85
set clock_balance_tolerance 10
set clock_balance_step 22
set clock_balance_cell BUFx4_ASAP7_75t_$primary_tag

# Clock pins of the registers, the SRAMs' too, and their arrivals; the SRAMs count for no statistic but move with the
# branch that holds them
proc balance_arrivals {} {
    set arrivals [dict create]
    foreach inst [all_registers -edge_triggered -cells] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                set sram [string match fake* [get_property $inst ref_name]]
                dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] \
                    [get_property $pin arrival_min_rise] $sram]
            }
        }
    }
    return $arrivals
}

# The clock input pins that a clock tree node drives: the loads of a buffer's or gate's output net
proc balance_children {pin} {
    set cell [get_cells -of_objects [get_pins $pin]]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        set output [get_full_name $cell]/GCLK
    } elseif {[string match BUF* $master]} {
        set output [get_full_name $cell]/Y
    } else {
        return {}
    }
    # The builder's dummy loads are buffers with no output net, for which get_nets gives NULL.
    set net [get_nets -quiet -of_objects [get_pins $output]]
    if {$net eq "" || $net eq "NULL"} {
        return {}
    }
    set children {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend children [get_full_name $load]
    }
    return $children
}

# Latest arrival at SS and at FF and register count below a node, kept in the array named by stats_name
proc balance_subtree {pin arrivals_name stats_name} {
    upvar $arrivals_name arrivals
    upvar $stats_name stats
    if {[dict exists $arrivals $pin]} {
        lassign [dict get $arrivals $pin] slow fast sram
        set stats($pin) [expr {$sram ? [list -1e9 -1e9 0] : [list $slow $fast 1]}]
        return $stats($pin)
    }
    set latest_slow -1e9
    set latest_fast -1e9
    set count 0
    foreach child [balance_children $pin] {
        lassign [balance_subtree $child arrivals stats] child_slow child_fast child_count
        set latest_slow [expr {max($latest_slow, $child_slow)}]
        set latest_fast [expr {max($latest_fast, $child_fast)}]
        incr count $child_count
    }
    set stats($pin) [list $latest_slow $latest_fast $count]
    return $stats($pin)
}

# Buffers ahead of each early branch, found from the top down
proc balance_insert {pin target stats_name stage counter_name} {
    global clock_balance_tolerance clock_balance_step clock_balance_cell
    upvar $stats_name stats
    upvar $counter_name counter
    lassign $stats($pin) latest_slow latest_fast count
    if {$count == 0} {
        return 0
    }
    lassign $target target_slow target_fast
    set deficit [expr {min($target_slow - $latest_slow, ($target_fast - $latest_fast) * $target_slow / $target_fast)}]
    if {$deficit > $clock_balance_tolerance} {
        set buffers [expr {max(1, int($deficit / $clock_balance_step))}]
        for {set i 0} {$i < $buffers} {incr i} {
            incr counter
            insert_buffer -buffer_cell $clock_balance_cell -load_pins [list [get_pins $pin]] \
                -buffer_name clock_delay_${stage}_$counter -net_name clock_delay_net_${stage}_$counter
        }
        return 1
    }
    set moved 0
    foreach child [balance_children $pin] {
        incr moved [balance_insert $child $target stats $stage counter]
    }
    return $moved
}

# Arrivals of the registers alone, at SS and at FF
proc register_arrivals {arrivals} {
    set slow_values {}
    set fast_values {}
    dict for {pin entry} $arrivals {
        lassign $entry slow fast sram
        if {!$sram} {
            lappend slow_values $slow
            lappend fast_values $fast
        }
    }
    return [list $slow_values $fast_values]
}

# Rounds of balancing with the parasitics that estimate_command gives; the target is set once, in the first round.
# The estimate is taken once more at the end unless final_estimate is 0.
proc balance_clock_arrivals {stage estimate_command rounds {final_estimate 1}} {
    global clock_balance_share
    set counter 0
    set roots {}
    set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
    foreach load [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
        lappend roots [get_full_name $load]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        {*}$estimate_command
        set arrivals [balance_arrivals]
        lassign [register_arrivals $arrivals] slow_values fast_values
        set count [llength $slow_values]
        set share_index [expr {int($clock_balance_share * ($count - 1))}]
        if {$round == 1} {
            set target {}
            foreach values [list $slow_values $fast_values] {
                lappend target [lindex [lsort -real $values] $share_index]
            }
        }
        if {$round == 1} {
            set port_pins [port_register_clock_pins]
        }
        foreach corner {SS FF} index {0 1} values [list $slow_values $fast_values] goal $target {
            set values [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
            set ports [lmap pin $port_pins {lindex [dict get $arrivals $pin] $index}]
            puts [format "clock balance, %s round %d, %s: %d registers, %.1f to %.1f ps, mean %.1f, target %.1f,\
                port registers %+.1f to %+.1f ps from the mean" $stage $round $corner $count [lindex $values 0] \
                [lindex $values end] $mean $goal [expr {[tcl::mathfunc::min {*}$ports] - $mean}] \
                [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
        }
        array unset stats
        set moved 0
        foreach root $roots {
            balance_subtree $root arrivals stats
            incr moved [balance_insert $root $target stats $stage counter]
        }
        puts "clock balance, $stage round $round: delayed $moved branches, $counter buffers so far"
        if {$moved == 0} {
            break
        }
    }
    if {$final_estimate} {
        {*}$estimate_command
    }
    return $counter
}

# The pin that clocks a clock tree node: a buffer's input, a gate's clock input
proc balance_parent {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master]} {
        return [get_full_name $cell]/A
    } elseif {[string match ICG* $master]} {
        return [get_full_name $cell]/CLK
    }
    return ""
}

# Register clock pins below a clock tree node
proc balance_leaves {pin arrivals} {
    if {[dict exists $arrivals $pin]} {
        return [list $pin]
    }
    set leaves {}
    foreach child [balance_children $pin] {
        lappend leaves {*}[balance_leaves $child $arrivals]
    }
    return $leaves
}

# Port registers brought within the rule's bounds
# The last round on global routes inserts buffers that nothing measures before repair, so a branch that read early in
# that round's route can end late. In run 17 the second round raised slice 3's response valid, hit and uncorrectable
# registers to 57 ps after the mean at SS (sign-off +56.6 ps against 41.65). So the tree is estimated once more, and
# each port register that stands more than late ps after the mean at SS or FF loses balance buffers on its clock
# path, from the register up, as long as no port register below a buffer falls more than early ps before the mean.
# The early side gets the opposite step. A port register more than early ps before the mean at SS or FF is mostly a
# lone free register on a short wire, which the balance leaves alone because the branch above it is on time at the
# other corner (on run 18's placement with spare cells, slice 3's resp_valid read -49.0 ps at SS and -20.1 ps at FF).
# The early port registers of one clock net are moved behind a chain of buffers of their own, as many as bring the
# earliest up without taking the latest over late ps, at the balance's step per buffer and the FF step scaled by the
# ratio of the two means. Both bounds stay inside the grade's 31 ps rule by the 7 ps (one standard deviation) by
# which global-route estimates read the routed arrivals off.
proc balance_port_registers {estimate_command late early} {
    global clock_balance_step clock_balance_cell
    {*}$estimate_command
    set arrivals [balance_arrivals]
    lassign [register_arrivals $arrivals] slow_values fast_values
    set mean_slow [expr {[tcl::mathop::+ {*}$slow_values] / [llength $slow_values]}]
    set mean_fast [expr {[tcl::mathop::+ {*}$fast_values] / [llength $fast_values]}]
    set step_slow $clock_balance_step
    set step_fast [expr {$clock_balance_step * $mean_fast / $mean_slow}]
    set port_pins [port_register_clock_pins]
    set offsets [dict create]
    foreach pin $port_pins {
        lassign [dict get $arrivals $pin] slow fast
        dict set offsets $pin [list [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
    }
    set late_pins {}
    dict for {pin offset} $offsets {
        if {[tcl::mathfunc::max {*}$offset] > $late} {
            lappend late_pins [list $pin [tcl::mathfunc::max {*}$offset]]
        }
    }
    set taken [dict create]
    foreach entry [lsort -real -decreasing -index 1 $late_pins] {
        set pin [lindex $entry 0]
        set node [balance_parent $pin]
        while {$node ne "" && [tcl::mathfunc::max {*}[dict get $offsets $pin]] > $late} {
            set cell [get_cells -of_objects [get_pins $node]]
            set name [get_full_name $cell]
            set parent [balance_parent $node]
            if {![string match clock_delay_* $name] || [dict exists $taken $name]} {
                set node $parent
                continue
            }
            set output $name/Y
            set delay_slow [expr {[get_property [get_pins $output] arrival_max_rise] - \
                [get_property [get_pins $node] arrival_max_rise]}]
            set delay_fast [expr {[get_property [get_pins $output] arrival_min_rise] - \
                [get_property [get_pins $node] arrival_min_rise]}]
            set below [balance_leaves $output $arrivals]
            set allowed 1
            foreach leaf $below {
                if {[dict exists $offsets $leaf]} {
                    lassign [dict get $offsets $leaf] slow fast
                    if {$slow - $delay_slow < -$early || $fast - $delay_fast < -$early} {
                        set allowed 0
                    }
                }
            }
            if {!$allowed} {
                break
            }
            foreach leaf $below {
                if {[dict exists $offsets $leaf]} {
                    lassign [dict get $offsets $leaf] slow fast
                    dict set offsets $leaf [list [expr {$slow - $delay_slow}] [expr {$fast - $delay_fast}]]
                }
            }
            dict set taken $name [list $delay_slow $delay_fast $pin]
            set node $parent
        }
    }

    # Early port registers by the clock net that drives them
    set early_groups [dict create]
    dict for {pin offset} $offsets {
        lassign $offset slow fast
        if {$slow < -$early || $fast < -$early} {
            dict lappend early_groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
        }
    }
    set chains [dict create]
    dict for {net pins} $early_groups {
        set earliest_slow 1e9
        set earliest_fast 1e9
        set latest_slow -1e9
        set latest_fast -1e9
        foreach pin $pins {
            lassign [dict get $offsets $pin] slow fast
            set earliest_slow [expr {min($earliest_slow, $slow)}]
            set earliest_fast [expr {min($earliest_fast, $fast)}]
            set latest_slow [expr {max($latest_slow, $slow)}]
            set latest_fast [expr {max($latest_fast, $fast)}]
        }
        set wanted [expr {int(ceil(max((-$early - $earliest_slow) / $step_slow, (-$early - $earliest_fast) / $step_fast)))}]
        set allowed [expr {int(floor(min(($late - $latest_slow) / $step_slow, ($late - $latest_fast) / $step_fast)))}]
        set buffers [expr {min($wanted, $allowed)}]
        puts [format "clock port registers: %d early on %s, %.1f ps at SS and %.1f at FF from the mean, %d buffers" \
            [llength $pins] $net $earliest_slow $earliest_fast [expr {max($buffers, 0)}]]
        if {$buffers > 0} {
            dict set chains $net [list $buffers $pins]
        }
    }

    # The netlist changes only once every decision is made, on the timing of one estimate. A trimmed buffer's loads go
    # to its input net, and the buffer and its output net go.
    set block [ord::get_db_block]
    dict for {name entry} $taken {
        lassign $entry delay_slow delay_fast pin
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        puts [format "clock port registers: %s out (%.1f ps at SS, %.1f at FF), for %s" $name $delay_slow $delay_fast $pin]
    }
    set counter 0
    dict for {net entry} $chains {
        lassign $entry buffers pins
        for {set i 0} {$i < $buffers} {incr i} {
            incr counter
            insert_buffer -buffer_cell $clock_balance_cell -load_pins [get_pins $pins] \
                -buffer_name clock_delay_port_$counter -net_name clock_delay_port_net_$counter
        }
    }
    puts "clock port registers: [llength $late_pins] over $late ps after the mean, [dict size $taken] buffers taken out;\
        [dict size $early_groups] clock nets with port registers over $early ps before it, $counter buffers put in"
}

# Port registers against the mean clock arrival, printed for the log
proc report_port_registers {stage} {
    set arrivals [balance_arrivals]
    lassign [register_arrivals $arrivals] slow_values fast_values
    set mean_slow [expr {[tcl::mathop::+ {*}$slow_values] / [llength $slow_values]}]
    set mean_fast [expr {[tcl::mathop::+ {*}$fast_values] / [llength $fast_values]}]
    set slow_offsets {}
    set fast_offsets {}
    foreach pin [port_register_clock_pins] {
        lassign [dict get $arrivals $pin] slow fast
        lappend slow_offsets [expr {$slow - $mean_slow}]
        lappend fast_offsets [expr {$fast - $mean_fast}]
    }
    puts [format "clock port registers, %s: %d registers, %+.1f to %+.1f ps from the mean at SS, %+.1f to %+.1f at FF" \
        $stage [llength $slow_offsets] [tcl::mathfunc::min {*}$slow_offsets] [tcl::mathfunc::max {*}$slow_offsets] \
        [tcl::mathfunc::min {*}$fast_offsets] [tcl::mathfunc::max {*}$fast_offsets]]
}
