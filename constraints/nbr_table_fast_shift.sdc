# nbr_table scan shift mode of the 1.33 GHz grade, times in ps and loads in fF

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Mode
# scan_en is high through shift, which selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty files hold only the typical corner, so their own delays get a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester budget, half the shift period on every port
set inputs [get_ports {lookup_valid[*] lookup_index[*] cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready scan_en scan_in[*]}]
set outputs [get_ports {lookup_ready[*] resp_* cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last scan_out[*]}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset
# rst_n is asynchronous at the pin and only feeds the first stage of the reset synchronizer, so we bound its
# wire and buffer delay to one functional period without counting the clock, and check no hold on it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 750 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
