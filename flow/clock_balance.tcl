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
        set slow_values {}
        set fast_values {}
        dict for {pin entry} $arrivals {
            lassign $entry slow fast sram
            if {!$sram} {
                lappend slow_values $slow
                lappend fast_values $fast
            }
        }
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
