# Boundary timing of the final database, flat, as the Liberty model of one corner (FLAT_CORNER) sees it
source flow/setup.tcl
set corner $::env(FLAT_CORNER)
set output_file $::env(FLAT_OUT)
read_corners $corner
open_stage final
read_spef $db_dir/views/$top.spef

# Model constraints
# The same clock, loads and derates as the model, no drivers, and every port delay 0 from the edge at the clk pin,
# so a path's slack gives the model's arc directly.
create_clock -name clk -period 833 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_case_analysis 0 [get_ports scan_en]
set data_inputs [get_ports -regexp {(lookup_valid|lookup_index|cfg_in_valid|cfg_in_data|cfg_in_last|cfg_out_ready|scan_in).*}]
set data_outputs [all_outputs]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk $data_outputs

# One line per port and arc
proc flat_figure {port kind} {
    switch $kind {
        clock_to_output {set path [find_timing_paths -to $port -path_delay max]}
        clock_to_output_min {set path [find_timing_paths -to $port -path_delay min]}
        hold {return [expr {-[get_property [find_timing_paths -from $port -path_delay min] slack]}]}
        setup {return [expr {833 - [get_property [find_timing_paths -from $port -path_delay max] slack]}]}
    }
    return [get_property [lindex [get_property $path points] end] arrival]
}

set handle [open $output_file w]
puts $handle "port\tkind\tflat_ps"
foreach {ports kinds} [list $data_outputs {clock_to_output clock_to_output_min} $data_inputs {hold setup}] {
    foreach port $ports {
        foreach kind $kinds {
            puts $handle "[get_full_name $port]\t$kind\t[flat_figure $port $kind]"
        }
    }
}
close $handle
puts "flat_boundary: $corner, [llength $data_outputs] outputs and [llength $data_inputs] inputs written to $output_file"
