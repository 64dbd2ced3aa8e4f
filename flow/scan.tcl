# Scan insertion by odb: flop replacement after floorplan, chains stitched by location after global placement
# OpenROAD's scan_replace crashes on this kit, and execute_dft_plan adds no lockup latches and can end a chain on
# the reset synchronizer, so we do both steps here. ASAP7 scan flops have only QN, so every chain inverts.

# Flops that hold the raw reset
# The reset synchronizer's first stage samples the asynchronous pin, so it stays a plain flop and joins no chain.
proc reset_first_stages {block} {
    set found {}
    set net [[$block findBTerm rst_n] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        error "scan: expected one reset synchronizer flop on rst_n, found [llength $found]"
    }
    return $found
}

proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set excluded [reset_first_stages $block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set replaced 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            continue
        }
        if {$inst in $excluded} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            error "scan: no scan flop for $master"
        }

        # The scan flop has two more pins, so odb cannot swap the master: we rebuild the instance under its name.
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr replaced
    }
    set plain 0
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            incr plain
        }
    }
    puts "scan: $replaced flops replaced by scan flops, $plain plain flops left"
    if {$plain != [llength $excluded]} {
        error "scan: $plain plain flops left, expected [llength $excluded]"
    }
}

# Net on a port, created when synthesis left the port unconnected
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drive a scan output from the last flop of its chain
# The RTL ties scan_out low, so the tie cell and its net go.
proc connect_scan_out {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

proc flop_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Eight chains from west to east
# Flops are split by height into eight bands of equal count, chain 0 in the south, and each chain runs from
# west to east through its band, so scan_in on the west edge and scan_out on the east edge stay short.
proc stitch_scan_chains {{chains 8}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    if {[llength $flops] < $chains} {
        error "scan: only [llength $flops] scan flops for $chains chains"
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set members [lsort -integer -index 1 [lrange $flops $first $last]]
        set previous [port_net $block scan_in\[$chain\]]
        foreach member $members {
            set inst [lindex $member 0]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [flop_output_net $block $inst]
        }
        connect_scan_out $block scan_out\[$chain\] $previous
        lappend lengths [llength $members]
    }
    puts "scan: $chains chains of [join $lengths {, }] flops"
}

# Flop or port ahead of a scan input or a scan output, through the buffers that repair put on the way
proc scan_predecessor {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return [list flop $driver]
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return {}
}

proc scan_point {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan wire length: the distance from each flop and scan output to the flop or port ahead of it, in um
proc scan_wire_length {block} {
    set total 0
    set ends {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend ends [list $inst [[$inst findITerm SI] getNet]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend ends [list $bterm [$bterm getNet]]
        }
    }
    foreach end $ends {
        lassign $end object net
        set ahead [scan_predecessor $net]
        if {[llength $ahead] == 0} {
            error "scan: nothing drives the chain at [$object getName]"
        }
        lassign [scan_point $object] x1 y1
        lassign [scan_point [lindex $ahead 1]] x2 y2
        incr total [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    return [expr {$total / 1000.0}]
}

# Buffers left without a load once the chains moved
proc remove_unloaded_buffers {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    return $removed
}

# Eight chains by clock leaf, after the clock tree
# Stitched by location, neighbours in a chain hang on different leaf nets, and the spread between the leaves lands on
# the shift path as hold delay. Here the flops of one leaf net follow each other. Leaves are dealt to eight bands from
# south to north by the height of their centre, the bands are evened out to one flop by moving the flops nearest the
# next band, and each chain then visits its leaves from west to east. Where it passes from one leaf to the next, it
# takes, of the next few leaves to the east, the first whose flops are clocked no later at FF than the leaf that it
# leaves (within safe_skew), so that the hop is safe for hold without a delay cell.
proc stitch_scan_chains_by_leaf {{chains 8} {safe_skew 5.0} {window 3}} {
    set block [ord::get_db_block]
    set before [scan_wire_length $block]

    # Early clock arrival of every scan flop
    set arrivals [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        dict set arrivals [$inst getName] [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_min_rise]
    }

    # Flops by leaf net
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [scan_point $inst] x y
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf [list $inst $x $y [dict get $arrivals [$inst getName]]]
    }
    set total [dict size $arrivals]

    # Leaves dealt to bands by height
    set pieces {}
    dict for {leaf members} $leaves {
        set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        lappend pieces [list $leaf $centre_y $members]
    }
    set pieces [lsort -real -index 1 $pieces]
    set bands [lrepeat $chains {}]
    set placed 0
    foreach piece $pieces {
        set count [llength [lindex $piece 2]]
        set band [expr {min($chains - 1, int(($placed + $count / 2.0) * $chains / $total))}]
        lset bands $band [concat [lindex $bands $band] [lindex $piece 2]]
        incr placed $count
    }

    # Bands evened out: surplus flops go north, or the next band lends its southernmost
    for {set band 0} {$band < $chains - 1} {incr band} {
        set goal [expr {($band + 1) * $total / $chains - $band * $total / $chains}]
        set here [lsort -real -index 2 [lindex $bands $band]]
        set next [lsort -real -index 2 [lindex $bands [expr {$band + 1}]]]
        set surplus [expr {[llength $here] - $goal}]
        if {$surplus > 0} {
            set next [concat [lrange $here end-[expr {$surplus - 1}] end] $next]
            set here [lrange $here 0 end-$surplus]
        } elseif {$surplus < 0} {
            set here [concat $here [lrange $next 0 [expr {-$surplus - 1}]]]
            set next [lrange $next [expr {-$surplus}] end]
        }
        lset bands $band $here
        lset bands [expr {$band + 1}] $next
    }

    # Scan ports: the net that feeds a chain's first flop, and the pin that takes its last
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [port_net $block scan_in\[$chain\]]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1} {
            set buffer [[lindex $loads 0] getInst]
            if {[string match BUF* [[$buffer getMaster] getName]]} {
                set net [[$buffer findITerm Y] getNet]
            }
        }
        lappend heads $net
        set out [[$block findBTerm scan_out\[$chain\]] getNet]
        set tail NULL
        if {$out ne "NULL"} {
            foreach iterm [$out getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set tail [[$iterm getInst] findITerm A]
                }
            }
        }
        lappend tails $tail
    }

    # Each band's leaves from west to east
    set lengths {}
    set unsafe 0
    set hops 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set groups [dict create]
        foreach member [lindex $bands $chain] {
            dict lappend groups [[[[lindex $member 0] findITerm CLK] getNet] getName] $member
        }
        set waiting {}
        dict for {leaf members} $groups {
            set count [llength $members]
            lappend waiting [list $leaf [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}] \
                [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / $count}] $members]
        }
        set waiting [lsort -real -index 1 $waiting]
        set order {}
        set bterm [$block findBTerm scan_in\[$chain\]]
        lassign [scan_point $bterm] x y
        set arrival ""
        while {[llength $waiting] > 0} {
            set pick 0
            if {$arrival ne ""} {
                set pick -1
                set earliest 0
                for {set i 0} {$i < min($window, [llength $waiting])} {incr i} {
                    set next_arrival [lindex $waiting $i 2]
                    if {$next_arrival - $arrival <= $safe_skew} {
                        set pick $i
                        break
                    }
                    if {$next_arrival < [lindex $waiting $earliest 2]} {
                        set earliest $i
                    }
                }
                if {$pick < 0} {
                    set pick $earliest
                    incr unsafe
                }
                incr hops
            }
            set members [lindex $waiting $pick 3]
            set arrival [lindex $waiting $pick 2]
            set waiting [lreplace $waiting $pick $pick]

            # Nearest neighbour within the leaf
            while {[llength $members] > 0} {
                set best 0
                set best_distance ""
                set index 0
                foreach member $members {
                    set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set member [lindex $members $best]
                set members [lreplace $members $best $best]
                lappend order [lindex $member 0]
                set x [lindex $member 1]
                set y [lindex $member 2]
            }
        }

        set previous [lindex $heads $chain]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [flop_output_net $block $inst]
        }
        set tail [lindex $tails $chain]
        if {$tail ne "NULL"} {
            $tail disconnect
            $tail connect $previous
        } else {
            connect_scan_out $block scan_out\[$chain\] $previous
        }
        lappend lengths [llength $order]
    }
    set removed [remove_unloaded_buffers $block]
    set after [scan_wire_length $block]
    puts "scan: [dict size $leaves] leaf nets, $chains chains of [join $lengths {, }] flops stitched by leaf"
    puts "scan: $hops hops between leaves, $unsafe of them to a leaf clocked more than $safe_skew ps later at FF"
    puts [format "scan: wire length %.1f um before, %.1f um after, %d buffers removed" $before $after $removed]
}
