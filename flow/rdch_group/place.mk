# rdch_group placement settings

export PLACE_DENSITY = 0.62

# Scan chains by location after global placement
export POST_GLOBAL_PLACE_TCL = $(RDCH_ROOT)/flow/scan_stitch.tcl
export RDCH_SCAN_CHAINS = clk_core {0 1 2 3} adc_clk {4}

# Supplies of added cells
export POST_RESIZE_TCL = $(RDCH_ROOT)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(RDCH_ROOT)/flow/supplies.tcl
