# rdch_group scan shift mode

# Clocks, in ps
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name adc_clk -period 5000 [get_ports adc_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads, in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan on
# Holding scan_en and test_mode high selects the scan input of every scan flop
# and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# Budget derivation.
# The top gives its own scan and data ports 1.0 ns of the 5.0 ns shift cycle
# and feeds the partition's scan ports straight through, so the partition
# takes 2.0 ns from outside: the top's 1.0 ns and 1.0 ns for its route across
# the top. Every other port gets the same 2.0 ns.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {core_rst_n vel_head_freq[*] vel_head_skew[*] coef_req_* cfg_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {eq_* vel_group_freq[*] vel_group_skew[*] coef_resp_* sts_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Core ports, the registered core reset and scan chains 0 to 3
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Sample port and converter scan chain 4
set adc_edge [at_mean_arrival adc_clk]
set adc_inputs [get_ports {adc_data[*] scan_in[4]}]
set_input_delay {*}$adc_edge -max 2000 $adc_inputs
set_input_delay {*}$adc_edge -min 0 $adc_inputs
set_output_delay {*}$adc_edge -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$adc_edge -min 0 [get_ports {scan_out[4]}]

# Converter reset
# The tester holds adc_rst_n inactive during shift. It has no clock, is bounded
# by one shift cycle and has no hold check because the synchronizer releases
# it on adc_clk.
set_input_delay 0 [get_ports adc_rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# Sample FIFO crossing
# The converter and core clocks stay asynchronous in shift, and no chain
# crosses between them. The FIFO's functional paths keep a bound of one shift
# cycle, and hold has no meaning across asynchronous clocks.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_core] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_clk]
