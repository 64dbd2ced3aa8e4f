# Spare cells for metal-only changes, sourced by the global placement stage before the scan chains are stitched
# The clusters and their mix are derived in the plan's section on spare cells. Each cluster's gates and flops are put
# on legal sites nearest its centre, one of every kind first, and left FIRM, so the detailed placer moves the logic
# around them and never them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster mixes: count of each kind
# Logic spares are x1 gates, as most of the netlist's logic is; the flop is the netlist's scan flop.
set spare_masters [dict create inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 \
    ao22 AO22x1 xor2 XOR2x2 flop SDFHx1]
set spare_mixes [dict create \
    full {inv 4 buf 2 nand2 4 nor2 4 aoi21 3 oai21 3 ao22 2 xor2 2 flop 2} \
    south {inv 3 buf 2 nand2 3 nor2 3 aoi21 2 oai21 2 ao22 1 xor2 1 flop 1} \
    mouth {inv 1 buf 1 nand2 1 nor2 1 aoi21 1 oai21 1 ao22 1 xor2 1 flop 1}]

# Tied inputs
# Every input sits at the value that leaves the gate's other inputs in control, so a fix that needs fewer inputs
# than the gate has rewires only the pins that it uses. AO22 is tied low throughout, which makes it an AND2 or,
# with an inverter, a 2:1 select.
set spare_tie_values [dict create NAND2x1 {A 1 B 1} AOI21x1 {A1 1 A2 1} OAI21x1 {B 1}]

# Floorplan by query: the bank SRAM row, its channels and the south band's gaps between the reorder SRAMs
set core [$block getCoreArea]
set bank_boxes {}
set reorder_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch -glob [[$inst getMaster] getName] {
        fakeram_* {lappend bank_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]}
        fakeregfile_* {lappend reorder_boxes [list [$box xMin] [$box xMax]]}
    }
}
set bank_bottom [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 2}]]
set bank_top [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]
set channels {}
set previous ""
foreach box [lsort -integer -index 0 $bank_boxes] {
    if {$previous ne "" && [lindex $box 0] - $previous > 1000} {
        lappend channels [expr {($previous + [lindex $box 0]) / 2}]
    }
    set previous [lindex $box 1]
}
set gaps {}
set previous [$core xMin]
foreach box [lsort -integer -index 0 $reorder_boxes] {
    if {[lindex $box 0] - $previous > 10000} {
        lappend gaps [list $previous [lindex $box 0]]
    }
    set previous [lindex $box 1]
}
if {[$core xMax] - $previous > 10000} {
    lappend gaps [list $previous [$core xMax]]
}
set slice_pitch [expr {([lindex $channels end] - [lindex $channels 0]) / ([llength $channels] - 1)}]
set north_y [expr {($bank_top + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + $bank_bottom) / 2}]

# The configuration agent's channel: the one nearest the centre of its cells, most of which stand in it
set agent_x 0
set agent_count 0
foreach inst [$block getInsts] {
    if {[string match u_agent* [$inst getName]]} {
        set box [$inst getBBox]
        incr agent_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr agent_count
    }
}
if {$agent_count == 0} {
    error "spares: no configuration agent cells"
}
set agent_x [expr {$agent_x / $agent_count}]
set agent_channel [lindex [lsort -integer -index 1 [lmap x $channels {list $x [expr {abs($x - $agent_x)}]}]] 0 0]

# Clusters: mix, centre and the rows allowed to it
# Two in the north band per slice, one at each end of every channel just outside it, two in each gap of the south
# band, and two inside the agent's channel at a third and two thirds of its height.
set clusters {}
foreach x $channels {
    lappend clusters [list full [expr {$x - $slice_pitch / 4}] $north_y north]
    lappend clusters [list mouth $x $bank_top north]
    lappend clusters [list full [expr {$x + $slice_pitch / 4}] $north_y north]
    lappend clusters [list mouth $x $bank_bottom south]
}
foreach gap $gaps {
    lassign $gap left right
    lappend clusters [list south [expr {$left + ($right - $left) / 4}] $south_y south]
    lappend clusters [list south [expr {$left + 3 * ($right - $left) / 4}] $south_y south]
}
foreach share {1 2} {
    lappend clusters [list full $agent_channel [expr {$bank_bottom + $share * ($bank_top - $bank_bottom) / 3}] channel]
}
set clusters [lsort -integer -index 1 $clusters]

# Rows and what already stands in them: taps and anything else fixed
set rows {}
set taken [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Nearest free site to a point, in the rows north of the SRAM row, south of it or in its channels
proc spare_site {width x y side} {
    global rows taken bank_top bank_bottom
    set best ""
    foreach row $rows {
        lassign $row low high left right orient step
        if {($side eq "north" && $low < $bank_top) || ($side eq "south" && $high > $bank_bottom) || \
            ($side eq "channel" && ($low < $bank_bottom || $high > $bank_top))} {
            continue
        }
        set dy [expr {abs(($low + $high) / 2 - $y)}]
        if {$dy > 6000 || ($best ne "" && $dy >= [lindex $best 0])} {
            continue
        }
        set start [expr {$left + round(($x - $width / 2 - $left) / double($step)) * $step}]
        set occupied [expr {[dict exists $taken $low] ? [dict get $taken $low] : {}}]
        for {set offset 0} {$offset < 20000} {incr offset $step} {
            set found ""
            foreach candidate [list [expr {$start - $offset}] [expr {$start + $offset}]] {
                if {$candidate < $left || $candidate + $width > $right} {
                    continue
                }
                set free 1
                foreach interval $occupied {
                    if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $candidate
                    break
                }
            }
            if {$found ne ""} {
                set cost [expr {$dy + abs($found + $width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $found $low $orient]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site near [expr {$x / 1000.0}], [expr {$y / 1000.0}] um"
    }
    dict lappend taken [lindex $best 2] [list [lindex $best 1] [expr {[lindex $best 1] + $width}]]
    return [lrange $best 1 3]
}

# Cells, tie nets and placement
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set total 0
set number 0
set untouchable {}
foreach cluster $clusters {
    lassign $cluster mix x y side
    set prefix [format spare_%02d $number]
    set high [odb::dbNet_create $block ${prefix}_tie_high]
    set low [odb::dbNet_create $block ${prefix}_tie_low]

    # One of each kind first, so that every kind stands near the centre
    set order {}
    set left [dict get $spare_mixes $mix]
    while {[llength $order] < [tcl::mathop::+ {*}[dict values [dict get $spare_mixes $mix]]]} {
        dict for {kind count} $left {
            if {$count > 0} {
                lappend order $kind
                dict incr left $kind -1
            }
        }
    }
    lappend order tiehi tielo

    set index [dict create]
    foreach kind $order {
        switch $kind {
            tiehi {set master TIEHIx1}
            tielo {set master TIELOx1}
            default {set master [dict get $spare_masters $kind]}
        }
        set master [$db findMaster ${master}_ASAP7_75t_$primary_tag]
        set name ${prefix}_${kind}_[expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
        dict incr index $kind
        set inst [odb::dbInst_create $block $master $name]
        lassign [spare_site [$master getWidth] $x $y $side] site_x site_y orient
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus FIRM
        incr total

        switch $kind {
            tiehi {[$inst findITerm H] connect $high}
            tielo {[$inst findITerm L] connect $low}
            flop {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm D] connect $low
            }
            default {
                set base [regsub {_ASAP7.*} [$master getName] {}]
                set values [expr {[dict exists $spare_tie_values $base] ? [dict get $spare_tie_values $base] : {}}]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
                        continue
                    }
                    set pin [$mterm getName]
                    set net [expr {[dict exists $values $pin] && [dict get $values $pin] ? $high : $low}]
                    [$inst findITerm $pin] connect $net
                }
            }
        }

        if {$kind ne "flop"} {
            lappend untouchable $inst
        }
    }
    lappend untouchable $high $low
    incr number
}

# dont_touch
# global_connect skips an instance that is already dont_touch (ODB-0383), so the supply pins are joined first. The
# flops stay free of dont_touch, which stops the tree builder (ODB-0370).
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}
puts [format "spares: %d cells in %d clusters, %d channels, %d south gaps, the agent's channel at x = %.1f um" $total \
    $number [llength $channels] [llength $gaps] [expr {$agent_channel / 1000.0}]]
