# rdch_top placement settings

export PLACE_DENSITY = 0.62

# Chains 0 to 19 run through the partitions in the RTL
export POST_GLOBAL_PLACE_TCL = $(RDCH_ROOT)/flow/scan_stitch.tcl
export RDCH_SCAN_CHAINS = clk_core {20 21} aclk {22} fmt_clk {23}

# Supplies of added cells
export POST_RESIZE_TCL = $(RDCH_ROOT)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(RDCH_ROOT)/flow/supplies.tcl

# Repair slew to 20% and capacitance to 10% inside their limits
# With no margin, three placement-repair buffers ended 15 ps over the slow
# corner's 320 ps slew limit after routing (r07), and with 10% three ended
# 7 ps over (r10).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
