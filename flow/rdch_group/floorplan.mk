# rdch_group floorplan and power grid settings

# Die from the synthesized area, pins and the M6 band by the project's hooks
export PRE_FLOORPLAN_TCL = $(RDCH_ROOT)/flow/rdch_group/die_area.tcl
export FOOTPRINT_TCL = $(RDCH_ROOT)/flow/rdch_group/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RDCH_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(RDCH_ROOT)/flow/rdch_group/pdn.tcl

# Routing on M2 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan swap: the reset synchronizer stays out of scan
export RDCH_SCAN_EXCLUDE = *u_adc_reset*
