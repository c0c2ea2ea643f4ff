# rdch_top functional mode

# Clocks, in ps
# aclk comes from the same clock unit as clk_core at half its rate with rising
# edges aligned, so both are defined on a common time base and every path
# between them is timed as synchronous.
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name aclk -period 1777.8 -waveform {0 888.9} [get_ports aclk]
create_clock -name fmt_clk -period 1600 [get_ports fmt_clk]
create_clock -name adc_clk0 -period 7407 [get_ports adc_clk0]
create_clock -name adc_clk1 -period 7407 [get_ports adc_clk1]
create_clock -name adc_clk2 -period 7407 [get_ports adc_clk2]
create_clock -name adc_clk3 -period 7407 [get_ports adc_clk3]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The coefficient SRAM has only a typical view, so its delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads, in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan off
# Holding scan_en and test_mode low selects the functional data input of every scan flop
# and the functional enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# Sample ports, 3.0 ns from each converter
foreach group {0 1 2 3} {
    set adc_edge [at_mean_arrival adc_clk$group]
    set_input_delay {*}$adc_edge -max 3000 [get_ports adc_data${group}[*]]
    set_input_delay {*}$adc_edge -min 0 [get_ports adc_data${group}[*]]
}

# AXI4-Lite, 0.89 ns each way
set axi_edge [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_edge -max 890 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 890 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Detector stream, 0.72 ns each way
set detector_edge [at_mean_arrival fmt_clk]
set_input_delay {*}$detector_edge -max 720 [get_ports det_ready]
set_input_delay {*}$detector_edge -min 0 [get_ports det_ready]
set_output_delay {*}$detector_edge -max 720 [get_ports {det_valid det_data[*]}]
set_output_delay {*}$detector_edge -min 0 [get_ports {det_valid det_data[*]}]

# Scan chains, 200 ps each way against the chain's own clock.
# Chain 5g+k is partition g's chain k: k = 0 to 3 on clk_core, k = 4 on adc_clkg.
# Chains 20 and 21 are on clk_core, 22 on aclk and 23 on fmt_clk.
for {set chain 0} {$chain < 24} {incr chain} {
    if {$chain < 20 && $chain % 5 == 4} {
        set chain_clock adc_clk[expr {$chain / 5}]
    } elseif {$chain == 22} {
        set chain_clock aclk
    } elseif {$chain == 23} {
        set chain_clock fmt_clk
    } else {
        set chain_clock clk_core
    }
    set chain_edge [at_mean_arrival $chain_clock]
    set_input_delay {*}$chain_edge -max 200 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_edge -max 200 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# Every reset input is asynchronous and released through a synchronizer in its
# own domain, or in the partition for adc_rst_n0 to adc_rst_n3. Each must reach
# its synchronizer within one cycle of the receiving clock and has no hold check.
set_input_delay 0 [get_ports {core_rst_n aresetn fmt_rst_n adc_rst_n*}]
set_max_delay -ignore_clock_latency 888.9 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1777.8 -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
set_max_delay -ignore_clock_latency 1600 -from [get_ports fmt_rst_n]
set_false_path -hold -from [get_ports fmt_rst_n]
set_max_delay -ignore_clock_latency 7407 -from [get_ports adc_rst_n*]
set_false_path -hold -from [get_ports adc_rst_n*]

# Deskew level crossing
# The only paths between clk_core and fmt_clk are the deskew write and read
# levels, each sent across as a Gray count, and each side's reset state. A
# bound of one core cycle keeps the Gray bits within one count of each other,
# and hold has no meaning across asynchronous clocks.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_core] -to [get_clocks fmt_clk]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks fmt_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks fmt_clk]
set_false_path -hold -from [get_clocks fmt_clk] -to [get_clocks clk_core]
