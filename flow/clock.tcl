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
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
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
        $inst setLocation [expr {int($centre_x - [$box getDX] / 2)}] [expr {int($centre_y - [$box getDY] / 2)}]
        $inst setPlacementStatus PLACED
        incr leaf_moves
    }
}
puts "clock tree: moved $leaf_moves leaf buffers to their registers"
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

# The kit's delay cells are barred with the other small cells, but they fix hold in about half as many cells.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10

# Timing repair can leave a net over the slew limit, where it took a buffer out or sized a driver down, so the
# electrical repair runs again at the end (run 5 kept 440 such pins through global routing).
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
save_stage cts
