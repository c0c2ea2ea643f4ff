# rdch_group functional mode

# Clocks, in ps
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name adc_clk -period 7407 [get_ports adc_clk]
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

# Scan off
# Holding scan_en and test_mode low selects the functional data input of every scan flop
# and the functional enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# Budget derivation for the clk_core ports.
# Every port is registered inside the partition, and the register on the other
# side sits in the top one clk_core cycle away, so both levels share 888.9 ps.
# The top takes 60% (533 ps): its register's clock to output and up to 130 um
# of buffered wire along the row. The partition keeps 356 ps, less the 27 ps
# setup uncertainty, for its pin buffer, the route to the port register and
# setup. Outputs are split the same way. The minimum is 0, so hold is fixed
# here for the fastest path the top can build.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {core_rst_n vel_head_freq[*] vel_head_skew[*] coef_req_* cfg_*}]
set core_outputs [get_ports {eq_* vel_group_freq[*] vel_group_skew[*] coef_resp_* sts_*}]

# Core reset, velocity, coefficient, configuration and status
set_input_delay {*}$core_edge -max 533 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 533 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Core scan chains 0 to 3, with the same split
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_edge -max 533 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 533 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Budget derivation for the sample ports.
# The top's own budget is 3.0 ns from the converter at its adc_dataN port, and
# its buffers in the strip along the north edge add up to 300 ps on the short
# way down to this partition's north edge.
set adc_edge [at_mean_arrival adc_clk]
set_input_delay {*}$adc_edge -max 3300 [get_ports {adc_data[*]}]
set_input_delay {*}$adc_edge -min 0 [get_ports {adc_data[*]}]

# Converter scan chain 4, split as the core ports
set_input_delay {*}$adc_edge -max 533 [get_ports {scan_in[4]}]
set_input_delay {*}$adc_edge -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$adc_edge -max 533 [get_ports {scan_out[4]}]
set_output_delay {*}$adc_edge -min 0 [get_ports {scan_out[4]}]

# Converter reset
# core_rst_n is a registered synchronous reset from the top and is timed with
# the other core inputs above. adc_rst_n is asynchronous: it has no clock, must
# reach the reset synchronizer within one converter cycle, and has no hold
# check because the synchronizer releases it on adc_clk.
set_input_delay 0 [get_ports adc_rst_n]
set_max_delay -ignore_clock_latency 7407 -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# Sample FIFO crossing
# The only paths between the two clocks are the FIFO's Gray pointers, its word
# registers read behind the synchronized pointer, and each side's reset state.
# A bound of one core cycle keeps the pointer bits within one sample of each
# other, and hold has no meaning across asynchronous clocks.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_core] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_clk]
