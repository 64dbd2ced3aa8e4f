# Port register alignment, sourced by the clock tree stage after the tree is built
# The builder balances the gated branches against the free ones only coarsely, and every register on a port path
# must stand within 30 ps of the mean arrival of those registers. We delay the early ones with clock buffers: a
# register on the free tree gets one on its own clock pin, and a register behind a gate gets one on the gate's clock
# input, which moves its whole group. Late registers cannot be moved earlier this way, so the latest one sets the
# target.
set port_spread_goal 25
set port_align_rounds 5
set port_delay_cell BUFx4_ASAP7_75t_$primary_tag

set port_clock_pins [port_register_clock_pins]

# The pin that moves each register: its gate's clock input, or its own clock pin on the free tree
proc port_adjust_pin {name} {
    set pin [get_pins $name]
    while {1} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return $name
        }
        set driver [get_cells -of_objects $drivers]
        set master [get_property $driver ref_name]
        if {[string match ICG* $master]} {
            return [get_full_name $driver]/CLK
        }
        if {![string match BUF* $master]} {
            return $name
        }
        set pin [get_pins -of_objects $driver -filter "direction == input"]
    }
}

for {set round 1} {$round <= $port_align_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach name $port_clock_pins {
        dict lappend arrivals [port_adjust_pin $name] [get_property [get_pins $name] arrival_max_rise]
    }
    set latest -1e9
    set earliest 1e9
    dict for {adjust values} $arrivals {
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
        set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$values])}]
    }
    puts [format "port clocks, round %d: %d registers at %d pins, arrival %.1f to %.1f ps" $round \
        [llength $port_clock_pins] [dict size $arrivals] $earliest $latest]
    set moved 0
    dict for {adjust values} $arrivals {
        if {[tcl::mathfunc::min {*}$values] < $latest - $port_spread_goal} {
            set tag [string map {/ _ . _ [ _ ] _} $adjust]
            insert_buffer -buffer_cell $port_delay_cell -load_pins [list [get_pins $adjust]] \
                -buffer_name port_delay_$round\_$tag -net_name port_clock_$round\_$tag
            incr moved
        }
    }
    if {$moved == 0} {
        break
    }
    puts "port clocks, round $round: delayed $moved pins"
}
