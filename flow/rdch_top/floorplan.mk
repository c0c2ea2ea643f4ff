# rdch_top floorplan and power grid settings

# Die from the partition row and the synthesized area, then pins and macros
export PRE_FLOORPLAN_TCL = $(RDCH_ROOT)/flow/rdch_top/die_area.tcl
export FOOTPRINT_TCL = $(RDCH_ROOT)/flow/rdch_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RDCH_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(RDCH_ROOT)/flow/rdch_top/pdn.tcl
export POST_PDN_TCL = $(RDCH_ROOT)/flow/rdch_top/post_pdn.tcl

# Row halos around every macro
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Routing on M2 to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan swap: the reset synchronizers stay out of scan
export RDCH_SCAN_EXCLUDE = *u_core_reset* *u_axi_reset* *u_fmt_reset*
