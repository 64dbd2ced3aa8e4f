# Clock tree, scan chains by clock leaf, and timing repair at the slow and fast corners
source flow/setup.tcl
source flow/scan.tcl
read_corners {slow fast}
open_stage place
read_constraints func
set_layer_parasitics
set_cell_choices
set block [ord::get_db_block]
set db [ord::get_db]

# Clock gate drive
# The RTL's ICGx1 takes about 220 ps to drive an SRAM clock pin, so every gate is built as ICGx4.
set gate_master [$db findMaster ICGx4_ASAP7_75t_$primary_tag]
foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Clock tree
# One call builds the tree through every clock gate. A tree built by hand under each gate and hung back on the
# root tree spread the flop arrivals from 169 to 572 ps (run 3), so the builder balances the gated branches itself.
# Each SRAM clock pin sits alone behind its own gate and comes out ahead of the flops, which only helps the read path
# and the SRAM input hold.
# The builder's default repeater spacing put a buffer every 60 um or so on the trunk, twelve levels to the farthest
# flops. A BUFx24 drives 100 um of M5 with little slew, so we space them at that, which takes 40 ps off the latest
# flop and 30 ps off the earliest gate.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -distance_between_buffers 100

# The builder's dummy loads, buffers with no output net that it hangs on light leaf nets
proc is_dummy_load {inst} {
    set output [$inst findITerm Y]
    return [expr {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] eq "NULL"}]
}

# Leaf buffers at their registers
# The builder leaves some leaf buffers where the branch above them ends rather than among their registers: in run 5
# the buffer of a return-chain group stood 40 um from its eight registers, and that leaf net reached 220 ps of slew
# at the registers' clock pins once routed, against 60 ps at TT. A leaf buffer more than 10 um from the centre of
# its loads moves there, and the branch above it, driven by a larger buffer, takes the longer wire.
set leaf_moves 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    # A dummy load moves with its buffer and counts for no position, or the net keeps its old span (run 9: two bank
    # return leaf nets 45 um wide, 182 ps of slew at TT, whose buffer stood beside its dummy load, 40 um from the
    # registers).
    set loads {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_dummy_load [$iterm getInst]]} {
            lappend dummies [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    set leaf [expr {[llength $loads] > 0}]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {!$leaf} {
        continue
    }
    set box [$inst getBBox]
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set distance [expr {abs($centre_x - ([$box xMin] + [$box xMax]) / 2) + abs($centre_y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance > 10000} {
        foreach buffer [concat [list $inst] $dummies] {
            $buffer setLocation [expr {int($centre_x - [$box getDX] / 2)}] [expr {int($centre_y - [$box getDY] / 2)}]
            $buffer setPlacementStatus PLACED
        }
        incr leaf_moves
    }
}
puts "clock tree: moved $leaf_moves leaf buffers to their registers"
detailed_placement

# Wide leaf nets split in two
# Where one clock gate serves registers in two slices, the builder can hang them on one leaf net 45 um wide. In run 6
# eight such nets of the bank return registers reached 89 ps of slew at TT once routed, against 60 ps. A leaf net
# whose loads span more than 40 um (half perimeter) is split between its buffer and a copy of it on the same input
# net, each at the centre of its half of the loads. A buffer added below the leaf instead made those registers
# 25 ps later than the rest (trial on run 6's placement).
# A copy of a clock buffer on the same input net, driving a new clock net of its own: PREFIX_N on PREFIX_net_N
proc clock_buffer_copy {inst prefix number} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$inst getMaster] ${prefix}_$number]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${prefix}_net_$number]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    return [list $copy $copy_net]
}
# A clock net split in two along one axis (0 for x, 1 for y): the loads, given as {x y iterm}, are sorted on it, the
# second half moves to a copy of the driver, and each buffer stands at the centre of its half.
proc clock_net_split {inst loads axis prefix number} {
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    lassign [clock_buffer_copy $inst $prefix $number] copy copy_net
    foreach {buffer group} [list $inst [lrange $sorted 0 [expr {$half - 1}]] $copy [lrange $sorted $half end]] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            if {$buffer eq $copy} {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr sum_x $x
            incr sum_y $y
        }
        set box [$buffer getBBox]
        $buffer setLocation [expr {$sum_x / [llength $group] - [$box getDX] / 2}] \
            [expr {$sum_y / [llength $group] - [$box getDY] / 2}]
        $buffer setPlacementStatus PLACED
    }
}
set leaf_splits 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_dummy_load [$iterm getInst]]} {
            lappend loads [concat [lrange [$iterm getAvgXY] 1 2] $iterm]
        }
    }
    if {[llength $loads] < 4} {
        continue
    }
    if {[lsearch -glob [lmap load $loads {[[[lindex $load 2] getInst] getMaster] getName}] BUF*] >= 0} {
        continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= 40000} {
        continue
    }
    incr leaf_splits
    clock_net_split $inst $loads [expr {$width >= $height ? 0 : 1}] clock_split $leaf_splits
}
puts "clock tree: split $leaf_splits wide leaf nets"
detailed_placement

# Branch buffers at the centre of their loads
# The moves and splits above take leaf buffers to their registers but leave the buffers above them where the builder
# put them. In run 10 the BUFx24 of one fourth-level branch stood at x = 129 um while its 17 leaf buffers had moved
# to x = 151 to 198 um: 362 um of routed wire, 7.5 kOhm and 68 fF once extracted, 381 ps of slew at SS on every leaf
# buffer's input, and the registers below came up to 117 ps late, which failed hold, port skew and clock-pin slew.
# So every buffer above the leaves that stands more than 10 um outside its loads' bounding box, from the lowest level
# up, moves to the centre of that box. The net above then takes the longer wire, driven by a larger buffer nearer the
# root. The root and the chain of delay buffers ahead of it stay: a buffer moves only where the net that feeds it
# branches. Moving every buffer more than 10 um from the centre of its loads (41 of 66 on run 10's placement) made
# the whole tree 63 ps later on global routes and put 189 port registers over the limit there, against 7.
# A buffer inside the box moves too if a load stands more than 150 um from it. On the placement that followed run 11,
# clkbuf_2_0_0_clk stood at x = 167 um beside its delay chain, with six leaf buffers 100 to 191 um away at x = 18 to
# 115 um. The balance had padded those leaves with small delay buffers, and once it stopped doing so (see
# flow/clock_balance.tcl) the net read 364 ps of slew at SS on the first global route (limit 320 ps).
proc clock_tree_loads {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        return {}
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && ![is_dummy_load [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc clock_tree_height {inst} {
    global clock_heights
    if {[info exists clock_heights($inst)]} {
        return $clock_heights($inst)
    }
    set height -1
    foreach iterm [clock_tree_loads $inst] {
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
            set height [expr {max($height, [clock_tree_height $load])}]
        }
    }
    set clock_heights($inst) [expr {$height + 1}]
    return $clock_heights($inst)
}
array unset clock_heights
set branch_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [clock_tree_loads $inst]] == 0} {
        continue
    }
    set height [clock_tree_height $inst]
    if {$height == 0} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set feeder NULL
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set feeder [$iterm getInst]
        }
    }
    if {$feeder eq "NULL" || [llength [clock_tree_loads $feeder]] < 2} {
        continue
    }
    lappend branch_buffers [list $height $inst]
}
set branch_moves 0
set branch_farthest 0
foreach entry [lsort -integer -index 0 $branch_buffers] {
    set inst [lindex $entry 1]
    set xs {}
    set ys {}
    foreach iterm [clock_tree_loads $inst] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        continue
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set box [$inst getBBox]
    set own_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set own_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outside [expr {max(0, [tcl::mathfunc::min {*}$xs] - $own_x, $own_x - [tcl::mathfunc::max {*}$xs]) + \
        max(0, [tcl::mathfunc::min {*}$ys] - $own_y, $own_y - [tcl::mathfunc::max {*}$ys])}]
    set farthest 0
    foreach x $xs y $ys {
        set farthest [expr {max($farthest, abs($x - $own_x) + abs($y - $own_y))}]
    }
    if {$outside <= 10000 && $farthest <= 150000} {
        continue
    }
    set distance [expr {abs($centre_x - $own_x) + abs($centre_y - $own_y)}]
    set dummies {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_dummy_load [$iterm getInst]]} {
            lappend dummies [$iterm getInst]
        }
    }
    foreach buffer [concat [list $inst] $dummies] {
        $buffer setLocation [expr {int($centre_x - [$box getDX] / 2)}] [expr {int($centre_y - [$box getDY] / 2)}]
        $buffer setPlacementStatus PLACED
    }
    incr branch_moves
    set branch_farthest [expr {max($branch_farthest, $distance)}]
}
puts "clock tree: moved $branch_moves of [llength $branch_buffers] branch buffers to their loads, farthest [expr {$branch_farthest / 1000.0}] um"

# Leaf buffers behind a macro
# The builder groups sinks by position alone, so one branch can hold leaf buffers on both sides of a reorder SRAM. In
# the first global route of run 10's tree with the moves above, the two leaf buffers east of slice 3's reorder SRAM
# hung on a branch whose buffer stood west of it, 58 ps later than that branch's other leaves (195 ps of slew), and
# slice 4's response registers below them came 74 ps after the mean arrival. A leaf buffer whose two L-shaped paths to
# its branch buffer both cross a macro moves to the nearest branch of the same tree and depth that it reaches around
# every macro, if that branch is no more than 20 um farther.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc segment_blocked {x1 y1 x2 y2} {
    global macro_boxes
    set low_x [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set low_y [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    foreach box $macro_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$low_x < $bx2 && $high_x > $bx1 && $low_y < $by2 && $high_y > $by1} {
            return 1
        }
    }
    return 0
}
proc path_blocked {x1 y1 x2 y2} {
    set first [expr {[segment_blocked $x1 $y1 $x2 $y1] || [segment_blocked $x2 $y1 $x2 $y2]}]
    set second [expr {[segment_blocked $x1 $y1 $x1 $y2] || [segment_blocked $x1 $y2 $x2 $y2]}]
    return [expr {$first && $second}]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The tree a buffer belongs to (the net below the port or clock gate that starts it) and its depth in that tree
proc clock_tree_place {inst} {
    set depth 0
    while 1 {
        set net [[$inst findITerm A] getNet]
        set feeder NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set feeder [$iterm getInst]
            }
        }
        if {$feeder eq "NULL" || ![string match BUF* [[$feeder getMaster] getName]]} {
            return [list [$net getName] $depth]
        }
        set inst $feeder
        incr depth
    }
}
set leaf_drivers {}
foreach entry $branch_buffers {
    set inst [lindex $entry 1]
    if {[lindex $entry 0] == 1} {
        lappend leaf_drivers [concat [list $inst] [clock_tree_place $inst] [inst_centre $inst]]
    }
}
set leaf_moves_around 0
foreach driver_entry $leaf_drivers {
    lassign $driver_entry driver tree depth driver_x driver_y
    foreach iterm [clock_tree_loads $driver] {
        set leaf [$iterm getInst]
        if {![string match BUF* [[$leaf getMaster] getName]] || [clock_tree_height $leaf] != 0} {
            continue
        }
        lassign [inst_centre $leaf] leaf_x leaf_y
        if {![path_blocked $leaf_x $leaf_y $driver_x $driver_y]} {
            continue
        }
        set current [expr {abs($leaf_x - $driver_x) + abs($leaf_y - $driver_y)}]
        set best NULL
        set best_distance [expr {$current + 20000}]
        foreach candidate $leaf_drivers {
            lassign $candidate other other_tree other_depth other_x other_y
            if {$other eq $driver || $other_tree ne $tree || $other_depth != $depth} {
                continue
            }
            set distance [expr {abs($leaf_x - $other_x) + abs($leaf_y - $other_y)}]
            if {$distance <= $best_distance && ![path_blocked $leaf_x $leaf_y $other_x $other_y]} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best ne "NULL"} {
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            incr leaf_moves_around
        }
    }
}
puts "clock tree: hung $leaf_moves_around leaf buffers behind a macro on a nearer branch"
detailed_placement

# Registers behind a macro
# A gated tree can have one register far from the rest, on the other side of a macro from every leaf buffer of its
# gate. In run 10 slice 2's return_in[40] stood at x = 223 um, east of slice 3's reorder SRAM, 37 um from its leaf
# buffer on the west side; that leaf net read 195 ps of slew at SS on the first global route and 147.8 ps at its
# clock pin at TT once extracted (limit 60 ps). The registers of a leaf net whose two L-shaped paths to its buffer
# both cross a macro get a copy of that buffer, on the same input net, at their centre.
set far_splits 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [clock_tree_height $inst] != 0} {
        continue
    }
    set loads [clock_tree_loads $inst]
    if {[llength $loads] < 2} {
        continue
    }
    lassign [inst_centre $inst] own_x own_y
    set far {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[path_blocked $x $y $own_x $own_y]} {
            lappend far [list $x $y $iterm]
        }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
        continue
    }
    incr far_splits
    lassign [clock_buffer_copy $inst clock_far $far_splits] copy copy_net
    set sum_x 0
    set sum_y 0
    foreach load $far {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    set box [$copy getBBox]
    $copy setLocation [expr {$sum_x / [llength $far] - [$box getDX] / 2}] [expr {$sum_y / [llength $far] - [$box getDY] / 2}]
    $copy setPlacementStatus PLACED
}
puts "clock tree: gave $far_splits groups of registers behind a macro their own leaf buffer"
detailed_placement

# Heavy clock nets split in two
# The leaf splits and copies above hang their new buffers on the net of the buffer that fed the original, and the
# builder puts BUFx24 leaves under each gate of the bank return trees. On the placement that followed run 11, the
# root net of slice 3's return tree drove 16 BUFx24 inputs (36 fF) across 106 um and read 346 ps of slew at SS on
# the first global route (limit 320 ps). The first buffer below a clock gate that drives 12 or more buffers spread
# over more than 75 um gets a copy of itself on the gate's output, and the two split the loads along the longer side,
# each at the centre of its half. The same rule applied to every clock buffer also split twelve fourth-level nets of
# the free tree, and 36 port registers then stood over the limit at SS on the first global route, against none.
set heavy_splits 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set gated 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {!$gated} {
        continue
    }
    set loads {}
    set buffers 0
    foreach iterm [clock_tree_loads $inst] {
        lappend loads [concat [lrange [$iterm getAvgXY] 1 2] $iterm]
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$buffers < 12} {
        continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= 75000} {
        continue
    }
    incr heavy_splits
    puts [format "clock tree: %s split, %d buffers over %.1f um" [$inst getName] $buffers \
        [expr {($width + $height) / 1000.0}]]
    clock_net_split $inst $loads [expr {$width >= $height ? 0 : 1}] clock_heavy $heavy_splits
}
puts "clock tree: split $heavy_splits heavy clock nets"
detailed_placement

# Gated buffers sized to their loads
# Below each clock gate the builder uses the root's BUFx24 at every level, about 1,150 of them on run 16's placement,
# most of them driving eight to ten registers a few um apart. A BUFx24 takes about twice the internal power of a BUFx12 and twice
# its input capacitance, and in run 16's sign-off power the 1,209 BUFx24 of the tree took 8.0 mW of the clock
# network's 15.9 mW. A buffer below a gate whose loads span at most 50 um (half perimeter), the builder's own cluster
# diameter for the free leaves, becomes a BUFx12 as those leaves are.
# Half perimeter of the box around a clock buffer's loads
proc clock_load_span {loads} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]}]
}

proc below_clock_gate {inst} {
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver NULL
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set inst $driver
    }
    return 0
}
set gated_master [$db findMaster [lindex $clock_buffers 0]]
set gated_sized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_root_buffer} {
        continue
    }
    set loads [clock_tree_loads $inst]
    if {[llength $loads] == 0 || ![below_clock_gate $inst]} {
        continue
    }
    set span [clock_load_span $loads]
    if {$span <= 50000} {
        $inst swapMaster $gated_master
        incr gated_sized
    }
}
puts "clock tree: $gated_sized buffers below the clock gates sized to [lindex $clock_buffers 0]"

# Wide clock nets on the root buffer
# With the moves above, the BUFx8 of one second-level net of the gated tree, 204 um wide, read 333 ps of slew at SS
# on the first global route (limit 320 ps), and no repair sizes clock nets. In run 11 another BUFx8 net, about
# 120 um once a branch buffer below it moved to its loads, took 90 ps at FF to the configuration agent's branch.
# Every clock buffer whose loads span more than 100 um (half perimeter) becomes the root's BUFx24. This is done
# before any parasitics are estimated: swapped on global-route estimates, a cell left them inconsistent (EST-0104 at
# the next insert_buffer), and a second global route did not mend that.
set root_master [$db findMaster $clock_root_buffer]
set wide_sized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || $master eq $clock_root_buffer} {
        continue
    }
    set loads [clock_tree_loads $inst]
    if {[llength $loads] < 2} {
        continue
    }
    set span [clock_load_span $loads]
    if {$span > 100000} {
        puts [format "clock tree: %s (%s) to %s for %.1f um of loads" [$inst getName] $master $clock_root_buffer \
            [expr {$span / 1000.0}]]
        $inst swapMaster $root_master
        incr wide_sized
    }
}
puts "clock tree: $wide_sized wide clock nets on the root buffer"
detailed_placement

# First clock buffer at the clk pin
# The builder's root stood in the middle of the block, about 70 um from the pin, so the port drove that wire and the
# root's BUFx24 itself. A BUFx24 beside the pin takes every load of the port net, which then ends within a few um.
set clock_pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
set pin_y [expr {min(max(([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell $clock_root_buffer -net clk -location [list [expr {double($pin_x) / $dbu}] \
    [expr {double($pin_y) / $dbu}]] -buffer_name clock_pin_buffer -net_name clock_pin_net
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
}
detailed_placement

# Arrival balance against the built tree, with port delays read again afterwards
set ::clock_tree_built 1
read_constraints func
source flow/clock_balance.tcl
balance_clock_arrivals cts {estimate_parasitics -placement} 8
detailed_placement

# Arrival balance again on global routes
# Placement estimates read run 9's register arrivals 17 ps (one standard deviation) from their extracted values and
# global-route estimates 7 ps. On run 10's tree the first global route put slice 5's response registers 82 ps ahead
# of the mean arrival, on a branch that the balance above had left alone, and sign-off found the same registers
# early. So the balance runs again on global routes, which are discarded afterwards: the route stage routes the
# repaired netlist anew.
# A second global_route in one session does not route the nets that changed since the first. Up to release 1.2 each
# round after the first was estimated with about a thousand pins off their routes (EST-0026), the new balance
# buffers' nets among them, and the decisions taken on it put port registers up to 50 ps from the mean that a fresh
# route of the same tree showed. So the first route is full and each later one routes, incrementally, what the
# balance and the detailed placer changed.
# The routes are resistance-aware. The default router detoured clock trunks in its overflow passes: on the first
# trial of release 1.3 a fresh route of the finished tree gave one four-load trunk net 56 ps at SS against 13 ps on
# placement, the registers spread 444 to 601 ps at SS, and port registers stood up to 68 ps after the mean, although
# the balance's own routes had read them within 28 ps. With resistance-aware routes on the same placement the
# registers spread 413 to 468 ps, and a fresh route of the finished tree read the port registers within -20.2 to
# +22.3 ps at SS and -8.4 to +10.0 ps at FF, as the balance's last route did. The route stage routes the same way.
set clock_route_open 0
proc clock_route_estimate {} {
    global clock_route_open
    detailed_placement
    if {$clock_route_open} {
        global_route -end_incremental -congestion_iterations 30 -resistance_aware
    } else {
        global_route -congestion_iterations 30 -resistance_aware
    }
    estimate_parasitics -global_routing
    global_route -start_incremental
    set clock_route_open 1
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
balance_clock_arrivals cts_route clock_route_estimate 2 0
balance_port_registers clock_route_estimate 24 24
detailed_placement
global_route -end_incremental -congestion_iterations 30 -resistance_aware
estimate_parasitics -global_routing
report_port_registers cts_route
read_constraints func
estimate_parasitics -placement
stitch_scan_chains_by_leaf

# The stitch edits the netlist in odb after the estimate, which repair_timing then stops on (EST-0104), so the
# estimate is taken again.
estimate_parasitics -placement
report_clock_skew > $report_dir/cts.clock.rpt
report_clock_latency -include_internal_latency >> $report_dir/cts.clock.rpt

# Repair
# The hold margin is the error of placement estimates at FF, measured on a final database against its extraction
# (make hold-gap): at the endpoints under 40 ps of slack, 95% of the estimates were optimistic by at most 5.9 ps on scan
# inputs and 6.5 ps on functional register inputs in run 16, and 1.4 and 3.8 ps in run 24 at 750 ps. The route stage
# repairs hold again on global routes, so the rest of the tail is met there.
repair_timing -setup -setup_margin 5 -repair_tns 100

allow_delay_cells
repair_timing -hold -hold_margin 7

# Timing repair can leave a net over the slew limit, where it took a buffer out or sized a driver down, so the
# electrical repair runs again at the end (run 5 kept 440 such pins through global routing). scan_en is taken out of
# case analysis for it, as in flow/place.tcl, or its tree keeps the placement's sizes (496 ps at SS in run 6).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
save_stage cts
