# rdch_top flow configuration

export DESIGN_NAME = rdch_top
export DESIGN_NICKNAME = rdch_top
export PLATFORM = asap7
export SDC_FILE = $(RDCH_ROOT)/flow/rdch_top/flow.sdc

# The partition is a hardened block, read from its abstract
export VERILOG_FILES = $(filter-out %/rdch_group.v,$(FLOW_RTL))
# The flow's stages name the views of the partition's routed base result, and
# the ECO stage those of its final result (flow/flow.mk).
export RDCH_GROUP_VIEWS ?= $(RDCH_ROOT)/build/flow/rdch_group/abstract

# Macros: the partition, the deskew SRAM and the kit's coefficient SRAM
export ADDITIONAL_LEFS = $(RDCH_GROUP_VIEWS)/rdch_group.lef \
	$(RDCH_ROOT)/views/sram_128x64_2clk.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(RDCH_GROUP_VIEWS)/rdch_group_ss.lib \
	$(RDCH_ROOT)/views/sram_128x64_2clk_ss.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RDCH_GROUP_VIEWS)/rdch_group_ss.lib \
	$(RDCH_ROOT)/views/sram_128x64_2clk_ss.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RDCH_GROUP_VIEWS)/rdch_group_ff.lib \
	$(RDCH_ROOT)/views/sram_128x64_2clk_ff.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(RDCH_ROOT)/flow/rdch_top/synth.mk
include $(RDCH_ROOT)/flow/rdch_top/floorplan.mk
include $(RDCH_ROOT)/flow/rdch_top/place.mk
include $(RDCH_ROOT)/flow/rdch_top/route.mk
