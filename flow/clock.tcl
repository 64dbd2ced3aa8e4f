# Clock tree and timing repair at the slow and fast corners
source flow/setup.tcl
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
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]

    incr leaf_splits
    set copy [odb::dbInst_create $block [$inst getMaster] clock_split_$leaf_splits]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block clock_split_net_$leaf_splits]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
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
puts "clock tree: split $leaf_splits wide leaf nets"
detailed_placement

# Arrival balance against the built tree, with port delays read again afterwards
set ::clock_tree_built 1
read_constraints func
source flow/clock_balance.tcl
balance_clock_arrivals cts {estimate_parasitics -placement} 8
detailed_placement
read_constraints func
estimate_parasitics -placement
report_clock_skew > $report_dir/cts.clock.rpt
report_clock_latency -include_internal_latency >> $report_dir/cts.clock.rpt

# Repair
# We keep a hold margin because the block's hold reads a few ps worse inside the chip than alone.
repair_timing -setup -setup_margin 5 -repair_tns 100

allow_delay_cells
repair_timing -hold -hold_margin 10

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
