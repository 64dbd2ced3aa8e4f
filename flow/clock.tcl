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
detailed_placement

# Port delays against the built tree, read again once the port registers are aligned
set ::clock_tree_built 1
read_constraints func
source flow/port_clock.tcl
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
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
save_stage cts
