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

# Clock gates and SRAMs off the root net while the tree is built
# The tree builder clocks every clock gate and macro on a tree of its own, up to 190 ps ahead of the flops, and
# builds nothing under a gate that drives one SRAM. We build the flop tree and the trees under the gates alone,
# then hang each gate that drives its SRAM or flops directly on the net that drives the nearest leaf buffers,
# each gate with a buffer tree of its own one level higher, and any SRAM on the root net on the nearest leaf net, so gated flops and SRAMs are
# clocked with the flops around them.
set gate_clocks {}
set macro_clocks {}
set gated_nets {}
set root_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICGx* [$master getName]]} {
        set iterm [$inst findITerm CLK]
        lappend gate_clocks $iterm
        $iterm disconnect
        set gated [[$inst findITerm GCLK] getNet]
        if {[llength [$gated getITerms]] > 2} {
            lappend gated_nets [$gated getName]
        }
    } elseif {[$master isBlock]} {
        foreach pin {clk wclk rclk} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] eq $root_net} {
                lappend macro_clocks $iterm
                $iterm disconnect
            }
        }
    }
}
puts "clock: [llength $gate_clocks] clock gates, [llength $gated_nets] gated nets with a tree, [llength $macro_clocks] SRAMs on the root net"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -clk_nets [join [concat [$root_net getName] $gated_nets] " "]

# Nets of the root tree
# The trees under the gates are built in the same call, so we walk down from the root net through the tree's
# buffers alone. A gate hung on a net of another gate's tree would be clocked through that gate.
set root_tree [dict create [$root_net getName] 1]
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $root_tree [$output getName]]} {
            dict set root_tree [$output getName] 1
            lappend pending $output
        }
    }
}

# Leaf nets feed flop clock pins, and the nets one level up feed the leaf buffers
set leaf_nets {}
set upper_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    if {![dict exists $root_tree [[[$inst findITerm Y] getNet] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_nets $output
            lappend upper_nets [[$inst findITerm A] getNet]
            break
        }
    }
}
set leaf_nets [lsort -unique $leaf_nets]
set upper_nets [lsort -unique $upper_nets]
set top_nets {}
foreach net $upper_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
            lappend top_nets [[[$iterm getInst] findITerm A] getNet]
        }
    }
}
set top_nets [lsort -unique $top_nets]

# Connect a clock pin to the net among candidates whose nearest load is closest to it
proc hang_on_tree {iterm candidates} {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance inf
    foreach net $candidates {
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            lassign [[$load getInst] getLocation] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    $iterm connect $best
}
foreach iterm $gate_clocks {
    set buffered 0
    foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
        if {[string match clkbuf* [[$load getInst] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        hang_on_tree $iterm $top_nets
    } else {
        hang_on_tree $iterm $upper_nets
    }
}
foreach iterm $macro_clocks {
    hang_on_tree $iterm $leaf_nets
}
foreach iterm [concat $gate_clocks $macro_clocks] {
    if {![dict exists $root_tree [[$iterm getNet] getName]]} {
        error "clock: [[$iterm getInst] getName] is not clocked from the root tree"
    }
}
detailed_placement

# Port delays against the built tree
set ::clock_tree_built 1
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
