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
