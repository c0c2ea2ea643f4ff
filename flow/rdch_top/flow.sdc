# rdch_top flow constraints

# Read the functional constraints, then free scan_en and test_mode so that
# placement and timing repair also see the shift paths. Signoff holds both by
# case analysis in each mode.
source $::env(RDCH_ROOT)/constraints/rdch_top_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_en test_mode}]

# Scan enable settles over a 5.0 ns shift cycle, so its paths get five cycles
# of the capturing clock here rather than one. Both counts are taken at the
# capturing end, or hold at an aclk register would be checked four core
# cycles late.
set_multicycle_path -setup -end 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -end 4 -from [get_ports {scan_en test_mode}]
