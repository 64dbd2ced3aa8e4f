# Clock insertion delay and skew of a stage database at one corner, from extracted parasitics
# Run by make clock-report, one session a corner, so that each corner's delays stand alone.
source flow/setup.tcl
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
read_corners $corner
open_stage $stage

# Parasitics
# Routed stages are extracted with the kit's rules, placed ones estimated from placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set spef $out_dir/$stage\_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    set_layer_parasitics
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints func

# Clock buffers, balance buffers and gates between the clk pin and a clock net, walked up the drivers in odb
set clock_paths [dict create]
proc clock_path {net} {
    global clock_paths
    if {[dict exists $clock_paths $net]} {
        return [dict get $clock_paths $net]
    }
    if {[llength [$net getBTerms]]} {
        return {0 0 0}
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        puts stderr "clock_report: clock net [$net getName] has no driver"
        exit 1
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
        lassign [clock_path [[$driver findITerm CLK] getNet]] buffers balance gates
        set path [list $buffers $balance [expr {$gates + 1}]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        lassign [clock_path $input] buffers balance gates
        set path [list [expr {$buffers + 1}] [expr {$balance + [string match clock_delay_* [$driver getName]]}] $gates]
    } else {
        puts stderr "clock_report: [$driver getName] ($master) drives clock net [$net getName]"
        exit 1
    }
    dict set clock_paths $net $path
    return $path
}

# Arrival at every clock pin of a register or SRAM, sorted into groups
set groups [dict create registers {} sram {} ports {}]
set register_groups [dict create]
foreach inst [all_registers -edge_triggered -cells] {
    set master [get_property $inst ref_name]
    set register_group [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$.*} [get_full_name $inst] {}] {}]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            puts stderr "clock_report: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        if {[string match fake* $master]} {
            dict lappend groups sram $arrival
        } else {
            dict lappend groups registers $arrival
        }
        dict lappend register_groups $register_group \
            [list {*}[clock_path [[sta::sta_to_db_pin $pin] getNet]] $arrival]
    }
}

# Port registers
set port_clock_pins [port_register_clock_pins]
foreach name $port_clock_pins {
    dict lappend groups ports [get_property [get_pins $name] arrival_max_rise]
}

set handle [open $out_dir/clock_$stage\_$corner.rpt w]
puts $handle "# Clock arrival at the clock pins, $stage database, $corner corner, ps from the clk pin"
puts $handle [format "%-10s %7s %9s %9s %9s %9s" group pins minimum mean maximum spread]
foreach group {registers sram ports} {
    set values [dict get $groups $group]
    if {[llength $values] == 0} {
        puts stderr "clock_report: no clock pins in group $group"
        exit 1
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    set line [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $minimum $mean $maximum \
        [expr {$maximum - $minimum}]]
    puts $handle $line
    puts "clock_report: $corner $line"
}
puts $handle ""

# Clock tree of each register group
puts $handle "# Clock tree of each register group: clock buffers from the clk pin, the balance buffers among them"
puts $handle "# (clock_delay_*), registers behind a clock gate, and clock arrival in ps"
puts $handle [format "%-48s %9s %15s %23s %5s %29s" "" "" "clock buffers" "balance buffers" "" arrival]
puts $handle [format "%-48s %9s %7s %7s %7s %7s %7s %5s %9s %9s %9s" group registers minimum maximum \
    minimum maximum mean gated minimum mean maximum]
foreach group [lsort [dict keys $register_groups]] {
    set entries [dict get $register_groups $group]
    set count [llength $entries]
    set buffers {}
    set balance {}
    set gated 0
    set arrivals {}
    foreach entry $entries {
        lassign $entry buffer_count balance_count gate_count arrival
        lappend buffers $buffer_count
        lappend balance $balance_count
        lappend arrivals $arrival
        if {$gate_count} {
            incr gated
        }
    }
    if {$gated == $count} {
        set gated yes
    } elseif {$gated == 0} {
        set gated no
    } else {
        set gated some
    }
    puts $handle [format "%-48s %9d %7d %7d %7d %7d %7.2f %5s %9.1f %9.1f %9.1f" $group $count \
        [tcl::mathfunc::min {*}$buffers] [tcl::mathfunc::max {*}$buffers] \
        [tcl::mathfunc::min {*}$balance] [tcl::mathfunc::max {*}$balance] \
        [expr {double([tcl::mathop::+ {*}$balance]) / $count}] $gated \
        [tcl::mathfunc::min {*}$arrivals] [expr {double([tcl::mathop::+ {*}$arrivals]) / $count}] \
        [tcl::mathfunc::max {*}$arrivals]]
}
report_clock_skew > $out_dir/skew_$stage\_$corner.rpt
close $handle
set handle [open $out_dir/skew_$stage\_$corner.rpt]
puts "clock_report: $corner [string trim [lindex [split [read $handle] \n] end-2]]"
close $handle
