# rdch_top clock tree and routing settings

# Clock tree
# Partition clock pins are sinks with the insertion delay of their timing view.
export PRE_CTS_TCL = $(RDCH_ROOT)/flow/rdch_top/pre_cts.tcl
export POST_CTS_TCL = $(RDCH_ROOT)/flow/rdch_top/post_cts.tcl
export RDCH_FLOW_SDC = $(RDCH_ROOT)/flow/rdch_top/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Buffer the tree's wires every 60 um
# Unbuffered, a branch ran 92 um from its buffer to a leaf beside the first
# partition, and the registers there arrived 50 to 100 ps after the mean.
export CTS_BUF_DISTANCE = 60

# Repair margins
# With a setup margin of 5 ps the routed top missed setup by 36 ps from the
# partitions' outputs into the velocity estimator. A hold margin of 25 ps
# instead of 15 nearly tripled the hold endpoints to repair (5,919), so the
# few hold misses that routing leaves go to the ECO stage.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 30

# ECO margins on the extracted parasitics
# The slew margin is that of placement: r10's ECO repaired to 10% inside the
# limit and left three pins 2 to 7 ps over it at signoff.
export RDCH_ECO_SETUP_MARGIN = 10
export RDCH_ECO_HOLD_MARGIN = 10
export RDCH_ECO_SLEW_MARGIN = 20

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(RDCH_ROOT)/flow/rdch_top/pre_final.tcl

# GDS
# The partitions come in as their own GDS. The SRAMs have abstract views only,
# so their cells stay empty in the merged GDS.
export ADDITIONAL_GDS = $(RDCH_ROOT)/build/flow/rdch_group/results/asap7/rdch_group/base/6_final.gds
export GDS_ALLOW_EMPTY = (fakeram|sram_128x64_2clk).*
