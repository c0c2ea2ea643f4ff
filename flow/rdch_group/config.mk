# rdch_group flow configuration

export DESIGN_NAME = rdch_group
export DESIGN_NICKNAME = rdch_group
export PLATFORM = asap7
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(RDCH_ROOT)/flow/rdch_group/flow.sdc

# Libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

include $(RDCH_ROOT)/flow/rdch_group/synth.mk
include $(RDCH_ROOT)/flow/rdch_group/floorplan.mk
include $(RDCH_ROOT)/flow/rdch_group/place.mk
include $(RDCH_ROOT)/flow/rdch_group/route.mk
