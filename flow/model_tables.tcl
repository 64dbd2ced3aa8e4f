# Boundary timing tables of the final database for one corner's timing model

# Model constraints
# write_timing_model times the block without the SDC's derates and gives one arc per port, so we take the model
# from the flat analysis instead, derated as in sign-off, and scripts/timing_model.py writes it from these tables.
# The func SDC's drivers, uncertainty and budgets are the chip's, so they are left out, and every port delay counts
# from the edge at clk.
set handle [open $sdc_stem\_func.sdc]
set text [read $handle]
close $handle
if {![regexp -line {^set_driving_cell .*$} $text driver_command]} {
    error "model_tables: the func SDC gives the inputs no driver"
}
set removed [regsub -all -line {^(set_driving_cell|set_clock_uncertainty|set_input_delay|set_output_delay|source|set outside) .*$} $text {} text]
if {[string match {*$outside*} $text] || $removed < 8} {
    error "model_tables: the func SDC's budgets were not all taken out ($removed lines)"
}
set model_sdc $work_dir/$top\_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle $text
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc

set clock_port [get_ports clk]
set period [get_property [get_clocks clk] period]
set data_inputs [lmap port [all_inputs] {expr {$port eq $clock_port ? [continue] : $port}}]
set outputs [all_outputs]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk $outputs

# Ports held constant by the mode, such as scan_en, get no arcs.
set timed_inputs [lmap port $data_inputs {
    expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} ? [continue] : $port}
}]

# Table axes
# The chip's clock and data transitions at the pins and its load on each output. Ideal edges and 5 fF, where the
# models are compared with the flat analysis, are points of the grid.
set clock_slews {0 10 20 30 40 50 60 80 120}
set data_slews {0 10 20 40 80}
set output_loads {1 5 10 20 40}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set table_file $work_dir/model_$corner.tsv
set table [open $table_file w]
puts $table "kind\tpin\ttransition\tclock_slew\tindex\tvalue"

# Pins and capacitance
# The whole net inside the block, wire and pins, for the late library, and its pins alone as the least that the
# early library may give
proc port_capacitance {port} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        error "model_tables: no net carries the name of port [get_full_name $port]"
    }
    set scene [sta::cmd_scene]
    return [list [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene min] * 1e15}]]
}
foreach port $data_inputs {
    lassign [port_capacitance $port] late early
    puts $table "input\t[get_full_name $port]\t-\t-\tlate\t$late"
    puts $table "input\t[get_full_name $port]\t-\t-\tearly\t$early"
}
lassign [port_capacitance $clock_port] late early
puts $table "clock\tclk\t-\t-\tlate\t$late"
puts $table "clock\tclk\t-\t-\tearly\t$early"
foreach port $outputs {
    puts $table "output\t[get_full_name $port]\t-\t-\t-\t0"
}
puts $table "period\tclk\t-\t-\t-\t$period"
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
puts $table "area\t-\t-\t-\t-\t[expr {double([$die dx]) * [$die dy] / $microns / $microns}]"
puts $table "library\t-\t-\t-\t-\t[lindex [kit_liberty [dict get {slow SS typical TT fast FF} $corner]] 0]"

# Clock register pins for the insertion
set clock_pins [all_registers -clock_pins]
puts "model_tables: $corner, [llength $data_inputs] inputs ([llength $timed_inputs] timed), [llength $outputs] outputs, [llength $clock_pins] register clock pins"

foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port

    # Insertion, early and late, at each edge of clk
    foreach transition {rise fall} edge_time [list 0 [expr {$period / 2.0}]] {
        set early 1e30
        set late -1e30
        foreach pin $clock_pins {
            set arrival [get_property $pin arrival_min_$transition]
            if {[finite $arrival]} {
                set early [expr {min($early, $arrival - $edge_time)}]
            }
            set arrival [get_property $pin arrival_max_$transition]
            if {[finite $arrival]} {
                set late [expr {max($late, $arrival - $edge_time)}]
            }
        }
        puts $table "insertion_early\tclk\t$transition\t$clock_slew\t-\t$early"
        puts $table "insertion_late\tclk\t$transition\t$clock_slew\t-\t$late"
    }

    # Checks at the inputs and delays at the outputs
    # Inputs are timed with each data transition, outputs with each load. No path runs from an input to an
    # output, so one timing update serves a pair of both.
    foreach data_slew $data_slews load $output_loads {
        set_input_transition $data_slew $data_inputs
        set_load $load $outputs
        foreach port $timed_inputs {
            set name [get_full_name $port]
            foreach transition {rise fall} {
                set slack [get_property $port slack_max_$transition]
                if {[finite $slack]} {
                    puts $table "setup\t$name\t$transition\t$clock_slew\t$data_slew\t[expr {$period - $slack}]"
                }
                set slack [get_property $port slack_min_$transition]
                if {[finite $slack]} {
                    puts $table "hold\t$name\t$transition\t$clock_slew\t$data_slew\t[expr {-$slack}]"
                }
            }
        }
        foreach port $outputs {
            set name [get_full_name $port]
            foreach transition {rise fall} {
                set slack [get_property $port slack_max_$transition]
                if {[finite $slack]} {
                    puts $table "late\t$name\t$transition\t$clock_slew\t$load\t[expr {$period - $slack}]"
                    puts $table "late_slew\t$name\t$transition\t$clock_slew\t$load\t[get_property $port slew_max_$transition]"
                }
                set slack [get_property $port slack_min_$transition]
                if {[finite $slack]} {
                    puts $table "early\t$name\t$transition\t$clock_slew\t$load\t$slack"
                    puts $table "early_slew\t$name\t$transition\t$clock_slew\t$load\t[get_property $port slew_min_$transition]"
                }
            }
        }
    }
}

# Effective capacitance of the input nets
# A chip's driver sees each input net through the wire's resistance, so the whole net as a lumped load makes its
# delay too long. That is safe in the late library, but the early library needs less. We time each input's loads,
# the register clock pins for clk and the net's own pins for the others, once driven by the budgets' driver and
# once from an ideal edge of each transition, without derates, and scripts/timing_model.py finds the lumped load
# at which that driver gives the same earliest arrival.
unset_timing_derate
set driven_inputs [concat [list $clock_port] $timed_inputs]
proc first_loads {port} {
    if {$port eq $::clock_port} {
        return $::clock_pins
    }
    return [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
}
proc earliest {pins transition} {
    set time 1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_min_$transition]
        if {[finite $arrival]} {
            set time [expr {min($time, $arrival)}]
        }
    }
    return $time
}
foreach slew $clock_slews {
    set_input_transition $slew $driven_inputs
    foreach port $driven_inputs {
        foreach transition {rise fall} {
            puts $table "wire\t[get_full_name $port]\t$transition\t$slew\t-\t[earliest [first_loads $port] $transition]"
        }
    }
}
eval $driver_command
set driver [get_lib_cells -quiet */[lindex $driver_command [lsearch -exact $driver_command -lib_cell]+1]]
if {[llength $driver] != 1} {
    error "model_tables: the driver of $driver_command is not one library cell"
}
puts $table "driver\t[get_name $driver]\t-\t-\t-\t[get_property [get_property $driver library] filename]"
foreach port $driven_inputs {
    foreach transition {rise fall} {
        puts $table "driven\t[get_full_name $port]\t$transition\t-\t-\t[earliest [first_loads $port] $transition]"
    }
}

close $table
puts "model_tables: $table_file"
