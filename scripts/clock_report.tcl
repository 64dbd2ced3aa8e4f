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

# Arrival at every clock pin of a register or SRAM, sorted into groups
set groups [dict create registers {} sram {} ports {}]
foreach inst [all_registers -edge_triggered -cells] {
    set master [get_property $inst ref_name]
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
report_clock_skew > $out_dir/skew_$stage\_$corner.rpt
close $handle
set handle [open $out_dir/skew_$stage\_$corner.rpt]
puts "clock_report: $corner [string trim [lindex [split [read $handle] \n] end-2]]"
close $handle
