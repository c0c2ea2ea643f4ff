# rdch_group clock tree and routing settings

# Clock tree
export PRE_CTS_TCL = $(RDCH_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(RDCH_ROOT)/flow/post_cts.tcl
export RDCH_FLOW_SDC = $(RDCH_ROOT)/flow/rdch_group/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Repair margins
# Hold inside a partition reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(RDCH_ROOT)/flow/supplies.tcl
