# Physical flow targets

RDCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(RDCH_ROOT)/flow
FLOW_BUILD := $(RDCH_ROOT)/build/flow
RTL_FILES ?= $(if $(wildcard $(RDCH_ROOT)/rtl/files.f),$(addprefix $(RDCH_ROOT)/,$(shell sed -e 's/\#.*//' $(RDCH_ROOT)/rtl/files.f)),$(wildcard $(RDCH_ROOT)/rtl/*.v))

# Each level's sources
# The partition reads only its own modules, so a change to the top's RTL
# leaves the partition's stages up to date.
RTL_FILES_rdch_group = $(addprefix $(RDCH_ROOT)/,$(shell sed -e 's/\#.*//' $(RDCH_ROOT)/rtl/rdch_group.f))
RTL_FILES_rdch_top = $(RTL_FILES)

# Flow settings for every level
# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 is barred because it has no scan twin.
# Each level runs on a fixed thread count, so a rebuild repeats the recorded
# placement and routing exactly. The top's 12 leave room for the partition's
# signoff run beside it.
FLOW_CORES ?= 8
FLOW_CORES_rdch_group ?= 8
FLOW_CORES_rdch_top ?= 12
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_RUN = FLOW_CORES=$(FLOW_CORES_$(1)) FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_RTL='$(RTL_FILES_$(1))' $(FLOW_DIR)/run_stage.sh $(1)

# A level's own runner where it has one (the top's names its partition views)
FLOW_LEVEL_RUN = $(if $(FLOW_RUN_$(1)),$(FLOW_RUN_$(1)),$(call FLOW_RUN,$(1)))

# Inputs of each stage
FLOW_VIEW_FILES = $(wildcard $(RDCH_ROOT)/views/*.lef $(RDCH_ROOT)/views/*.lib)
FLOW_GROUP_ABSTRACT = $(FLOW_BUILD)/rdch_group/abstract
FLOW_SYNTH_INPUTS = $(RTL_FILES_$(1)) $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/$(1)/synth.mk \
	$(FLOW_DIR)/$(1)/flow.sdc $(RDCH_ROOT)/constraints/$(1)_func.sdc
FLOW_FLOORPLAN_INPUTS = $(FLOW_DIR)/$(1)/floorplan.mk $(FLOW_DIR)/$(1)/die_area.tcl $(FLOW_DIR)/$(1)/floorplan.tcl \
	$(FLOW_DIR)/scan_swap.tcl
FLOW_PDN_INPUTS = $(FLOW_DIR)/$(1)/pdn.tcl $(wildcard $(FLOW_DIR)/$(1)/post_pdn.tcl)
FLOW_GPLACE_INPUTS = $(FLOW_DIR)/$(1)/place.mk $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/supplies.tcl
FLOW_PLACE_INPUTS = $(FLOW_DIR)/$(1)/place.mk
FLOW_CTS_INPUTS = $(FLOW_DIR)/$(1)/route.mk $(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/post_cts.tcl $(wildcard $(FLOW_DIR)/$(1)/*_cts.tcl)
FLOW_ROUTE_INPUTS = $(FLOW_DIR)/$(1)/route.mk $(wildcard $(FLOW_DIR)/$(1)/*_route.tcl)
FLOW_FINAL_INPUTS = $(FLOW_DIR)/$(1)/route.mk $(wildcard $(FLOW_DIR)/$(1)/*_final.tcl)

# Stage rules for one level
# $(1) level, $(2) extra synthesis inputs, $(3) stage the synthesis waits for
define FLOW_LEVEL
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gplace-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1)

synth-$(1): $(3)
	@$(call FLOW_LEVEL_RUN,$(1)) synth "" "$(call FLOW_SYNTH_INPUTS,$(1)) $(2)" \
	    do-yosys-canonicalize do-yosys do-1_synth

floorplan-$(1): synth-$(1)
	@$(call FLOW_LEVEL_RUN,$(1)) floorplan synth "$(call FLOW_FLOORPLAN_INPUTS,$(1))" \
	    do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

pdn-$(1): floorplan-$(1)
	@$(call FLOW_LEVEL_RUN,$(1)) pdn floorplan "$(call FLOW_PDN_INPUTS,$(1))" \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

gplace-$(1): pdn-$(1)
	@$(call FLOW_LEVEL_RUN,$(1)) gplace pdn "$(call FLOW_GPLACE_INPUTS,$(1))" \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-$(1): gplace-$(1)
	@$(call FLOW_LEVEL_RUN,$(1)) place gplace "$(call FLOW_PLACE_INPUTS,$(1))" \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts-$(1): place-$(1)
	@$(call FLOW_LEVEL_RUN,$(1)) cts place "$(call FLOW_CTS_INPUTS,$(1))" \
	    do-4_1_cts do-4_cts

grt-$(1): cts-$(1)
	@$(call FLOW_LEVEL_RUN,$(1)) grt cts "$(call FLOW_ROUTE_INPUTS,$(1))" \
	    do-5_1_grt

route-$(1): grt-$(1)
	@$(call FLOW_LEVEL_RUN,$(1)) route grt "" \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-$(1): route-$(1) $(FLOW_FINAL_FILES_$(1))
	@$(call FLOW_LEVEL_RUN,$(1)) final route "$(call FLOW_FINAL_INPUTS,$(1)) $(FLOW_FINAL_FILES_$(1))" \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds $(FLOW_FINAL_ARGS_$(1))
endef

# The partition's GDS for the top's merge, with its via cells renamed
# Generated vias are named after their rule and cut array only. The partition's
# VIA45_1_2_58_58 has a 0.504 um M5 pad and the top's a 0.12 um one, and the
# merge joined both into one cell, which shorted the top's supplies.
# The top takes the partition's ECO result; FLOW_GROUP_VARIANT=base takes its
# routed result as it was before the partition had an ECO stage.
FLOW_GROUP_VARIANT ?= eco
FLOW_GROUP_GDS = $(FLOW_BUILD)/rdch_top/partition_gds/rdch_group.gds
FLOW_FINAL_FILES_rdch_top = $(FLOW_GROUP_GDS) $(RDCH_ROOT)/scripts/rename_gds_cells.py
FLOW_FINAL_ARGS_rdch_top = ADDITIONAL_GDS=$(FLOW_GROUP_GDS)

$(FLOW_GROUP_GDS): $(FLOW_BUILD)/rdch_group/results/asap7/rdch_group/$(FLOW_GROUP_VARIANT)/6_final.gds $(RDCH_ROOT)/scripts/rename_gds_cells.py
	mkdir -p $(dir $@)
	$(or $(PYTHON_EXE),python3) $(RDCH_ROOT)/scripts/rename_gds_cells.py $< $@ --prefix rdch_group_

# The partition views that the top's stages are built on
# They are the views of the partition's final result (FLOW_GROUP_VARIANT), or
# of its placement in CI (GROUP_ABSTRACT_FROM=place). Up to r13 the top was
# built on the views of the partition's routed base result, so that it could
# start while the partition's ECO stage ran. Since r12 that stage routes the
# partition again whole, and the LEF's obstructions, written as drawn, changed
# with it. In r13 signoff found 11 differences between the LEF that the top
# was made with and the final one, and LVS a short between two nets at
# u_group1's pins: coef_resp_data[16] (its output coef_resp_data[0]) and
# net4807 (an input cfg_ko bit of u_group0 and u_group1). The top now waits
# for the partition's final views.
GROUP_ABSTRACT_FROM ?= final
FLOW_GROUP_BUILD_VIEWS = $(FLOW_GROUP_ABSTRACT)
FLOW_GROUP_BUILD_TARGET = abstract-rdch_group
FLOW_GROUP_VIEW_FILES = $(addprefix $(1)/,rdch_group.lef rdch_group_ss.lib rdch_group_ff.lib)
FLOW_RUN_rdch_top = RDCH_GROUP_VIEWS=$(FLOW_GROUP_BUILD_VIEWS) $(call FLOW_RUN,rdch_top)

$(eval $(call FLOW_LEVEL,rdch_group,,))
$(eval $(call FLOW_LEVEL,rdch_top,$(FLOW_VIEW_FILES) $(call FLOW_GROUP_VIEW_FILES,$(FLOW_GROUP_BUILD_VIEWS)),$(FLOW_GROUP_BUILD_TARGET)))

# ECO on a level's routed database
# Slew, capacitance, setup and hold are repaired on the extracted parasitics,
# only new and resized cells move, and their nets are routed again. The result
# is the filled database of the variant eco, whose final report and GDS are
# written as in the base flow. The partition's ECO mends the few hold misses
# that detailed routing leaves (1.0 ps at an input port in r09 and r11).
# The top's ECO times the partitions by their final views.
# The partition's ECO repairs hold to 20 ps. Flat timing read hold inside a
# partition up to 6.4 ps worse than the partition alone in r10 (+4.8 ps flat
# against +11.2 ps alone), and 9.5 ps worse in r13 (-3.3 ps flat in u_group0,
# answer_data[8], against +6.2 ps alone); the routing by the flow after the
# ECO took 4.7 ps of its margin of 10 in r12.
# The top's ECO first delays any core clock port register that the routed tree
# clocks early (flow/rdch_top/eco_port_skew.tcl).
FLOW_ECO_FILES_rdch_top = $(FLOW_DIR)/rdch_top/partition_hold_cts.tcl $(FLOW_DIR)/rdch_top/eco_port_skew.tcl \
	$(call FLOW_GROUP_VIEW_FILES,$(FLOW_GROUP_ABSTRACT))
FLOW_ECO_ARGS_rdch_top = RDCH_ECO_HOLD_TCL=$(FLOW_DIR)/rdch_top/partition_hold_cts.tcl \
	RDCH_ECO_CLOCK_TCL=$(FLOW_DIR)/rdch_top/eco_port_skew.tcl RDCH_ECO_REROUTE_PINS=0
FLOW_ECO_DEPS_rdch_top = abstract-rdch_group
FLOW_ECO_ARGS_rdch_group = RDCH_ECO_SETUP_MARGIN=5 RDCH_ECO_HOLD_MARGIN=20

# A level whose ECO_ROUTE is flow has its ECO database routed by the flow's
# own global and detailed routing (flow/eco.tcl says why) in the stage
# eco_route, and filled in the stage eco_fill; the others are routed in the
# ECO stage itself. The top is routed in its ECO stage: routed whole by the
# flow in r12, its tree's wires moved, and signoff's setup slack at
# u_deskew_lvl/level_raw_value[12] fell from +51.8 ps (base routing) to
# -19.7 ps, with the capture clock 95 ps ahead of the launch.
# Its ECO routes only the changed cells' nets (RDCH_ECO_REROUTE_PINS=0). In
# r12 the small, short nets within 3 um of them went too (6,947 nets), and
# detailed routing took 29 and 31 min for its first two passes before it
# stopped with DRT-1231 on an untouched scan enable pin.
FLOW_ECO_ROUTE_rdch_group = flow
FLOW_ECO_ROUTE_rdch_top =
FLOW_ECO_FLOW = $(filter flow,$(FLOW_ECO_ROUTE_$(1)))
FLOW_ECO_LAST = $(if $(call FLOW_ECO_FLOW,$(1)),eco_fill,eco)

define FLOW_ECO
.PHONY: eco-$(1)
eco-$(1): final-$(1) $(FLOW_ECO_DEPS_$(1))
	@$(call FLOW_RUN,$(1)) eco final "$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/flow.mk $(FLOW_DIR)/$(1)/route.mk $(FLOW_DIR)/$(1)/flow.sdc $(FLOW_ECO_FILES_$(1))" \
	    run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco $(FLOW_ECO_ARGS_$(1)) \
	    RDCH_ECO_SPEF=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.spef \
	    RDCH_ECO_LOG=$(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/eco.log \
	    RDCH_ECO_RESULTS=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/eco $(if $(call FLOW_ECO_FLOW,$(1)),RDCH_ECO_ROUTE=flow)
	$(if $(call FLOW_ECO_FLOW,$(1)),@$(call FLOW_RUN,$(1)) eco_route eco "" \
	    FLOW_VARIANT=eco SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt do-5_2_route)
	$(if $(call FLOW_ECO_FLOW,$(1)),@$(call FLOW_RUN,$(1)) eco_fill eco_route "" \
	    FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc)
	@$(call FLOW_RUN,$(1)) eco_final $(call FLOW_ECO_LAST,$(1)) "$(FLOW_FINAL_FILES_$(1))" \
	    FLOW_VARIANT=eco do-6_report do-gds $(FLOW_FINAL_ARGS_$(1))
endef

$(eval $(call FLOW_ECO,rdch_group))
$(eval $(call FLOW_ECO,rdch_top))

# Partition abstract for the top
# It is written from the partition's ECO result. CI writes it from the placed
# partition (GROUP_ABSTRACT_FROM=place), so every top figure that rests on that
# one is an estimate.
GROUP_ABSTRACT_TARGET = $(if $(filter place,$(GROUP_ABSTRACT_FROM)),place-rdch_group,$(if $(filter eco,$(FLOW_GROUP_VARIANT)),eco-rdch_group,final-rdch_group))
GROUP_ABSTRACT_STAGE = $(if $(filter place,$(GROUP_ABSTRACT_FROM)),place,$(if $(filter eco,$(FLOW_GROUP_VARIANT)),eco_final,final))
GROUP_ABSTRACT_RESULTS = $(FLOW_BUILD)/rdch_group/results/asap7/rdch_group/$(if $(filter place,$(GROUP_ABSTRACT_FROM)),base,$(FLOW_GROUP_VARIANT))
GROUP_ABSTRACT_DB = $(GROUP_ABSTRACT_RESULTS)/$(if $(filter place,$(GROUP_ABSTRACT_FROM)),3_place.odb,6_final.odb)
GROUP_ABSTRACT_SPEF = $(if $(filter place,$(GROUP_ABSTRACT_FROM)),,$(GROUP_ABSTRACT_RESULTS)/6_final.spef)

.PHONY: abstract-rdch_group
abstract-rdch_group: $(GROUP_ABSTRACT_TARGET)
	@$(call FLOW_RUN,rdch_group) abstract $(GROUP_ABSTRACT_STAGE) "$(FLOW_DIR)/write_abstract.tcl $(RDCH_ROOT)/constraints/rdch_group_func.sdc" \
	    run RUN_SCRIPT=$(FLOW_DIR)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract \
	    RDCH_ABSTRACT_DB=$(GROUP_ABSTRACT_DB) \
	    RDCH_ABSTRACT_SPEF=$(GROUP_ABSTRACT_SPEF) RDCH_ABSTRACT_DIR=$(FLOW_GROUP_ABSTRACT)

# Run a script in a level's ORFS environment
FLOW_ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) RDCH_ROOT=$(RDCH_ROOT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' run
FLOW_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
FLOW_LOGS = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base

# CI through global placement of the partition
.PHONY: ci-place
ci-place: gplace-rdch_group
	$(call FLOW_ORFS_RUN,rdch_group) RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	    RDCH_CHECK_DB=$(call FLOW_RESULTS,rdch_group)/3_3_place_gp.odb
	$(call FLOW_ORFS_RUN,rdch_group) RUN_SCRIPT=$(RDCH_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    RDCH_CHECK_DB=$(call FLOW_RESULTS,rdch_group)/3_3_place_gp.odb

# Floorplan and scan check on a level's placed database
.PHONY: check-floorplan-rdch_group check-floorplan-rdch_top
check-floorplan-rdch_group: place-rdch_group
	$(call FLOW_ORFS_RUN,rdch_group) RUN_SCRIPT=$(RDCH_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    RDCH_CHECK_DB=$(call FLOW_RESULTS,rdch_group)/3_place.odb

check-floorplan-rdch_top: place-rdch_top
	$(call FLOW_ORFS_RUN,rdch_top) RUN_SCRIPT=$(RDCH_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    RDCH_CHECK_DB=$(call FLOW_RESULTS,rdch_top)/3_place.odb

# Show the floorplan check failing on a partition with one sample pin moved south
.PHONY: check-floorplan-bad-pin
check-floorplan-bad-pin: place-rdch_group
	rm -f $(FLOW_BUILD)/rdch_group/bad_pin.odb $(call FLOW_LOGS,rdch_group)/check_floorplan_bad_pin.log
	RDCH_BAD_SOURCE=$(call FLOW_RESULTS,rdch_group)/3_place.odb RDCH_BAD_DB=$(FLOW_BUILD)/rdch_group/bad_pin.odb \
	    openroad -exit -no_init -no_splash $(RDCH_ROOT)/tests/cases/move_pin.tcl
	! $(call FLOW_ORFS_RUN,rdch_group) RUN_SCRIPT=$(RDCH_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad_pin \
	    RDCH_CHECK_DB=$(FLOW_BUILD)/rdch_group/bad_pin.odb
	grep -q "^FAIL pin_sides" $(call FLOW_LOGS,rdch_group)/check_floorplan_bad_pin.log
	@echo "check_floorplan failed on the moved pin, as it must"

# Timing report of one stage's database: make report-LEVEL STAGE=4_cts
report-%:
	$(call FLOW_ORFS_RUN,$*) RUN_SCRIPT=$(RDCH_ROOT)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
	    RDCH_REPORT_DB=$(call FLOW_RESULTS,$*)/$(STAGE).odb RDCH_REPORT_SPEF=$(SPEF)
