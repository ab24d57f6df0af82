source /opt/signoff/sdc.tcl

# clocks, every port driven at the shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enabled, clock gates open and reset synchronisers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and variation
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# sample domain: front end and its chain
set outside [at_mean_arrival sample_clk]
set sample_inputs [get_ports {fe_sample_i[*] fe_sample_q[*] fe_sample_valid scan_in[7]}]
set_input_delay {*}$outside -max 16.0 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# fabric domain: AHB-Lite and its chain
set outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* fabric_rst_n scan_in[6]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[6]}]
set_input_delay {*}$outside -max 16.0 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 16.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# core domain: aiding, reports, scan controls and the other six chains
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {aid_* rpt_* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports -filter "direction == output" {aid_* rpt_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 16.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# resets
# core_rst_n and sample_rst_n are asserted at any time and bypass the reset synchronisers while test_mode is high, so their paths keep a bound instead of a cycle
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {core_rst_n sample_rst_n}]
# reset is held steady while a chain shifts, so no removal or hold check applies
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n}]
# each also enters one other domain at the asynchronous clear of the catch flop of that domain's reset_link
# chain, whose recovery check is timed only from a launching clock, so the input delay names that domain's
# clock; the bound and the missing removal check above still apply
set_input_delay 0.0 -clock fabric_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock core_clk [get_ports sample_rst_n]

# crossings
# the Gray-coded block count enters the core through two synchronisers, so it keeps a bound instead of a cycle
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks sample_clk] -to [get_clocks core_clk]
# a synchroniser takes the hold side of that crossing
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
# enables and the code request enter the core through synchronisers, configuration and code data are held by the handshake, and the fabric reset only reaches the core's reset synchroniser, so this crossing keeps a bound instead of a cycle
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the handshake holds its data past the capture and synchronisers take the rest, so no hold check applies
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# acknowledge and event toggles return through synchronisers and read data is held by the handshake, so this crossing keeps a bound instead of a cycle
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the handshake holds its data past the capture and synchronisers take the rest, so no hold check applies
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
