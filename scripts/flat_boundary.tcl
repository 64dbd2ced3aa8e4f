# Boundary timing of the final database, flat, at the timing model's boundary for one corner (FLAT_CORNER)
source flow/setup.tcl
set corner $::env(FLAT_CORNER)
set output_file $::env(FLAT_OUT)
read_corners $corner
open_stage final
read_spef $db_dir/views/$top.spef

# Model boundary
# The sign-off clock, loads, derates and rst_n exceptions, without drivers or uncertainty, and every port delay 0
# from the edge at the clk pin, so that a path's slack gives the model's arc directly.
set handle [open $sdc_stem\_func.sdc]
regexp {create_clock -name clk -period (\S+)} [read $handle] line period
close $handle
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_case_analysis 0 [get_ports scan_en]
set data_inputs [get_ports -regexp {(lookup_valid|lookup_index|cfg_in_valid|cfg_in_data|cfg_in_last|cfg_out_ready|scan_in|rst_n).*}]
set data_outputs [all_outputs]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk $data_outputs
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# One line per port and arc
proc flat_figure {port kind} {
    switch $kind {
        clock_to_output {set path [find_timing_paths -to $port -path_delay max]}
        clock_to_output_min {set path [find_timing_paths -to $port -path_delay min]}
        hold {return [expr {-[get_property [find_timing_paths -from $port -path_delay min] slack]}]}
        setup {return [expr {$::period - [get_property [find_timing_paths -from $port -path_delay max] slack]}]}
    }
    return [get_property [lindex [get_property $path points] end] arrival]
}

set handle [open $output_file w]
puts $handle "port\tkind\tflat_ps"
foreach {ports kinds} [list $data_outputs {clock_to_output clock_to_output_min} $data_inputs {hold setup}] {
    foreach port $ports {
        foreach kind $kinds {
            if {$kind eq "hold" && [get_full_name $port] eq "rst_n"} {
                continue
            }
            puts $handle "[get_full_name $port]\t$kind\t[flat_figure $port $kind]"
        }
    }
}

# Clock insertion
# The earliest and latest arrival of the rising edge at a register clock pin, from the clock latency report.
set report [file rootname $output_file]_latency.rpt
report_clock_latency > $report
set latency [open $report]
set edge ""
set found 0
foreach line [split [read $latency] \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
        continue
    }
    if {$edge ne "rise"} {
        continue
    }
    if {[regexp {^\s*([-\d.]+)\s{2,}network latency } $line -> value]} {
        puts $handle "clk\tinsertion_min\t$value"
        incr found
    } elseif {[regexp {^\s{8,}([-\d.]+) network latency } $line -> value]} {
        puts $handle "clk\tinsertion_max\t$value"
        incr found
    }
}
close $latency
close $handle
if {$found != 2} {
    error "flat_boundary: no early and late network latency of the rising edge in $report"
}
puts "flat_boundary: $corner, [llength $data_outputs] outputs and [llength $data_inputs] inputs written to $output_file"
