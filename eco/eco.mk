# Functional ECOs on the released databases
#
# Release 1.1 (acquisition): the false-lock step of the timing loop. Its RTL
# is release 1.0's rtl/ with eco/acquisition/rtl.patch applied, in a copy
# under build/eco/acquisition/rtl; rtl/ itself stays as released.

ECO_ACQ_DIR = $(RDCH_ROOT)/build/eco/acquisition
ECO_ACQ_RTL = $(ECO_ACQ_DIR)/rtl
ECO_ACQ_PATCH = $(RDCH_ROOT)/eco/acquisition/rtl.patch

# The copy is made again whenever the patch or any RTL file changes (by content)
.PHONY: eco-rtl
eco-rtl:
	@mkdir -p $(ECO_ACQ_DIR)
	@hash=$$(cat $(ECO_ACQ_PATCH) $(RDCH_ROOT)/rtl/* | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_ACQ_DIR)/rtl.sha ] && [ "$$(cat $(ECO_ACQ_DIR)/rtl.sha)" = "$$hash" ]; then \
	    echo "[eco rtl] up to date"; \
	else \
	    rm -rf $(ECO_ACQ_RTL) $(ECO_ACQ_DIR)/rtl.sha && cp -r $(RDCH_ROOT)/rtl $(ECO_ACQ_RTL) && \
	    (cd $(ECO_ACQ_DIR) && patch -p1 --no-backup-if-mismatch --quiet < $(ECO_ACQ_PATCH)) && \
	    echo "$$hash" > $(ECO_ACQ_DIR)/rtl.sha && echo "[eco rtl] $(ECO_ACQ_RTL) patched"; \
	fi

# Synthesis of the patched partition, as the flow's, in the variant acq_full
# A whole synthesis of the patched RTL also changes the netlists of modules
# whose RTL did not change (2,424 of 4,979 registers had another fan-in cone
# in one trial), so the ECO netlist is the released one with only the changed
# modules, and the top's instances of them, taken from the new synthesis.
# signoff's rtl check then compares it with the patched RTL.
ECO_ACQ_GROUP_RTL = $(addprefix $(ECO_ACQ_DIR)/,$(shell sed -e 's/\#.*//' $(RDCH_ROOT)/rtl/rdch_group.f))
ECO_ACQ_RUN = FLOW_CORES=$(FLOW_CORES_$(1)) FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_RTL='$(2)' $(FLOW_DIR)/run_stage.sh $(1)
ECO_ACQ_GROUP_RESULTS = $(FLOW_BUILD)/rdch_group/results/asap7/rdch_group
ECO_ACQ_CHANGED = rdch_group rdch_ted rdch_loop_filter

.PHONY: eco-synth-rdch_group
eco-synth-rdch_group: eco-rtl synth-rdch_group
	@$(call ECO_ACQ_RUN,rdch_group,$(ECO_ACQ_GROUP_RTL)) acq_synth "" \
	    "$(ECO_ACQ_GROUP_RTL) $(call FLOW_SYNTH_INPUTS,rdch_group)" \
	    FLOW_VARIANT=acq_full do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(ECO_ACQ_GROUP_RESULTS)/acq
	$(PYTHON) $(RDCH_ROOT)/scripts/eco_compose_netlist.py --released $(ECO_ACQ_GROUP_RESULTS)/base/1_2_yosys.v \
	    --patched $(ECO_ACQ_GROUP_RESULTS)/acq_full/1_2_yosys.v --top rdch_group --changed $(ECO_ACQ_CHANGED) \
	    --out $(ECO_ACQ_GROUP_RESULTS)/acq/1_2_yosys.v
	cp $(ECO_ACQ_GROUP_RESULTS)/acq_full/1_2_yosys.sdc $(ECO_ACQ_GROUP_RESULTS)/acq/1_2_yosys.sdc
	@$(call ECO_ACQ_RUN,rdch_group,) acq_link acq_synth \
	    "$(ECO_ACQ_GROUP_RESULTS)/acq/1_2_yosys.v $(RDCH_ROOT)/scripts/eco_compose_netlist.py" \
	    FLOW_VARIANT=acq do-1_synth

# Patch of the released routed database
# The patch copies the changed registers' fan-in cones of the ECO netlist into
# the partition's released database (eco/6_final.odb) and sweeps the gates that
# drive nothing. It runs again when its script, the ECO netlist or the released
# database's stage changed.
ECO_ACQ_GROUP_STAMPS = $(FLOW_BUILD)/rdch_group/stamps
ECO_ACQ_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*

.PHONY: eco-patch-rdch_group
eco-patch-rdch_group: eco-synth-rdch_group eco-rdch_group
	@hash=$$(cat $(ECO_ACQ_GROUP_STAMPS)/acq_link.sha $(ECO_ACQ_GROUP_STAMPS)/eco_final.sha $(RDCH_ROOT)/scripts/eco_patch.py | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_ACQ_GROUP_STAMPS)/acq_patch.sha ] && [ "$$(cat $(ECO_ACQ_GROUP_STAMPS)/acq_patch.sha)" = "$$hash" ]; then \
	    echo "[rdch_group acq_patch] up to date"; \
	else \
	    rm -f $(ECO_ACQ_GROUP_STAMPS)/acq_patch.sha; \
	    echo "[rdch_group acq_patch] running"; \
	    openroad -python -no_splash -exit $(RDCH_ROOT)/scripts/eco_patch.py \
	        --routed $(ECO_ACQ_GROUP_RESULTS)/eco/6_final.odb --netlist $(ECO_ACQ_GROUP_RESULTS)/acq/1_synth.odb \
	        --liberty '$(ECO_ACQ_LIBERTY)' --out $(ECO_ACQ_GROUP_RESULTS)/acq/6_0_patched.odb \
	        --report $(ECO_ACQ_GROUP_RESULTS)/acq/eco_patch.txt && \
	    cp $(ECO_ACQ_GROUP_RESULTS)/eco/6_final.sdc $(ECO_ACQ_GROUP_RESULTS)/acq/6_0_patched.sdc && \
	    echo "$$hash" > $(ECO_ACQ_GROUP_STAMPS)/acq_patch.sha; \
	fi

# The top's wires over the partition become routing blockages, so the
# partition's ECO waits for the top's release 1.0 database
ECO_ACQ_BLOCKAGES = $(ECO_ACQ_GROUP_RESULTS)/acq/top_blockages.tcl

.PHONY: eco-blockages-rdch_group
eco-blockages-rdch_group: eco-rdch_top eco-rdch_group
	mkdir -p $(ECO_ACQ_GROUP_RESULTS)/acq
	$(PYTHON) $(RDCH_ROOT)/scripts/eco_top_blockages.py --top-def $(ECO_ACQ_TOP_RESULTS)/eco/6_final.def \
	    --master rdch_group --partition-def $(ECO_ACQ_GROUP_RESULTS)/eco/6_final.def --out $(ECO_ACQ_BLOCKAGES)

# Placement and repair of the patch, routing of the patch's nets alone on the
# released wiring (flow/eco_route.tcl), fill, a repair round on the parasitics
# extracted from that routing, whose new and resized cells are routed the same
# way, then the final report and GDS

.PHONY: eco-acquisition-rdch_group
eco-acquisition-rdch_group: eco-patch-rdch_group eco-blockages-rdch_group
	@$(call ECO_ACQ_RUN,rdch_group,) acq_eco acq_patch \
	    "$(FLOW_DIR)/eco_functional.tcl $(FLOW_DIR)/eco_route.tcl $(ECO_ACQ_GROUP_RESULTS)/acq/eco_patch.txt $(FLOW_DIR)/rdch_group/flow.sdc \
	     $(ECO_ACQ_BLOCKAGES)" \
	    FLOW_VARIANT=acq run RUN_SCRIPT=$(FLOW_DIR)/eco_functional.tcl RUN_LOG_NAME_STEM=eco_functional \
	    RDCH_ECO_SPEF=$(ECO_ACQ_GROUP_RESULTS)/eco/6_final.spef RDCH_ECO_PATCH=$(ECO_ACQ_GROUP_RESULTS)/acq/eco_patch.txt \
	    RDCH_ECO_SETUP_MARGIN=5 RDCH_ECO_HOLD_MARGIN=10 RDCH_ECO_BLOCKAGES=$(ECO_ACQ_BLOCKAGES) \
	    RDCH_ECO_ROUTE_ITERATIONS=20
	@$(call ECO_ACQ_RUN,rdch_group,) acq_repair acq_eco "$(FLOW_DIR)/rdch_group/eco_repair.tcl $(FLOW_DIR)/eco_route.tcl" \
	    FLOW_VARIANT=acq run RUN_SCRIPT=$(FLOW_DIR)/rdch_group/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair \
	    RDCH_ECO_SETUP_MARGIN=10 RDCH_ECO_HOLD_MARGIN=10 RDCH_ECO_BLOCKAGES=$(ECO_ACQ_BLOCKAGES) \
	    RDCH_ECO_ROUTE_ITERATIONS=20
	@$(call ECO_ACQ_RUN,rdch_group,) acq_final acq_repair "" FLOW_VARIANT=acq do-6_report do-gds

# Partition views of the ECO database, for the top
ECO_ACQ_GROUP_VIEWS = $(FLOW_BUILD)/rdch_group/abstract_acq

.PHONY: eco-abstract-rdch_group
eco-abstract-rdch_group: eco-acquisition-rdch_group
	@$(call ECO_ACQ_RUN,rdch_group,) acq_abstract acq_final "$(FLOW_DIR)/write_abstract.tcl $(RDCH_ROOT)/constraints/rdch_group_func.sdc" \
	    run RUN_SCRIPT=$(FLOW_DIR)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_acq \
	    RDCH_ABSTRACT_DB=$(ECO_ACQ_GROUP_RESULTS)/acq/6_final.odb \
	    RDCH_ABSTRACT_SPEF=$(ECO_ACQ_GROUP_RESULTS)/acq/6_final.spef RDCH_ABSTRACT_DIR=$(ECO_ACQ_GROUP_VIEWS)

# The top on the ECO partition
# The top's netlist, placement and routing are release 1.0's. Its routed
# database takes the new partition LEF, whose obstructions follow the
# partition's new routing, as a master of its own (flow/rdch_top/eco_views.tcl).
# The ECO stage times the top on the new partition views, and the GDS takes
# the new partition's layout.
ECO_ACQ_TOP_RESULTS = $(FLOW_BUILD)/rdch_top/results/asap7/rdch_top
ECO_ACQ_TOP_LOGS = $(FLOW_BUILD)/rdch_top/logs/asap7/rdch_top/acq
ECO_ACQ_GROUP_GDS = $(FLOW_BUILD)/rdch_top/partition_gds_acq/rdch_group.gds
ECO_ACQ_TOP_RUN = RDCH_GROUP_VIEWS=$(ECO_ACQ_GROUP_VIEWS) $(call ECO_ACQ_RUN,rdch_top,)

.PHONY: eco-acquisition-rdch_top
eco-acquisition-rdch_top: eco-abstract-rdch_group eco-rdch_top
	mkdir -p $(ECO_ACQ_TOP_RESULTS)/acq $(dir $(ECO_ACQ_GROUP_GDS))
	$(or $(PYTHON_EXE),python3) $(RDCH_ROOT)/scripts/rename_gds_cells.py $(ECO_ACQ_GROUP_RESULTS)/acq/6_final.gds \
	    $(ECO_ACQ_GROUP_GDS) --prefix rdch_group_
	cp $(ECO_ACQ_TOP_RESULTS)/eco/6_1_fill.sdc $(ECO_ACQ_TOP_RESULTS)/acq/6_0_patched.sdc
	@$(ECO_ACQ_TOP_RUN) acq_views "" \
	    "$(FLOW_DIR)/rdch_top/eco_views.tcl $(ECO_ACQ_GROUP_STAMPS)/acq_abstract.sha $(FLOW_BUILD)/rdch_top/stamps/eco_final.sha" \
	    FLOW_VARIANT=acq run RUN_SCRIPT=$(FLOW_DIR)/rdch_top/eco_views.tcl RUN_LOG_NAME_STEM=eco_views \
	    RDCH_ECO_TOP_ODB=$(ECO_ACQ_TOP_RESULTS)/eco/6_final.odb RDCH_ECO_PARTITION=rdch_group
	@$(ECO_ACQ_TOP_RUN) acq_eco acq_views "$(FLOW_DIR)/rdch_top/eco_acquisition.tcl $(FLOW_DIR)/rdch_top/flow.sdc" \
	    FLOW_VARIANT=acq run RUN_SCRIPT=$(FLOW_DIR)/rdch_top/eco_acquisition.tcl RUN_LOG_NAME_STEM=eco_acquisition
	@$(ECO_ACQ_TOP_RUN) acq_final acq_eco "$(ECO_ACQ_GROUP_GDS)" FLOW_VARIANT=acq do-6_report do-gds \
	    ADDITIONAL_GDS=$(ECO_ACQ_GROUP_GDS)

# Both levels of release 1.1
.PHONY: eco-acquisition
eco-acquisition: eco-acquisition-rdch_top

# Acquisition survey of the model
# Release 1.1 must lock on every start of both seed sets, and on the survey's
# seeds keep every first lock of release 1.0 within 25%. The bad case runs the
# check on release 1.0, which must fail.
.PHONY: survey-acquisition survey-acquisition-bad
survey-acquisition:
	cd model && $(PYTHON) lock_survey.py --release 1.1 --check
	cd model && $(PYTHON) lock_survey.py --release 1.1 --seeds held-out --check

survey-acquisition-bad:
	cd model && if $(PYTHON) lock_survey.py --release 1.1 --check --bad > /dev/null; then \
	    echo "lock_survey passed release 1.0"; exit 1; fi
	@echo "lock_survey --check failed on release 1.0, as it must"

# Own checks on release 1.1's databases
ECO_ACQ_CHECKS = CHECKS_GROUP_RESULTS=build/flow/rdch_group/results/asap7/rdch_group/acq \
	CHECKS_TOP_RESULTS=build/flow/rdch_top/results/asap7/rdch_top/acq \
	CHECKS_GROUP_LIBERTY=build/flow/rdch_group/abstract_acq/rdch_group_ss.lib \
	CHECKS_GROUP_REPORT=build/signoff/rdch_group_acquisition/report.json \
	CHECKS_TOP_REPORT=build/signoff/rdch_top_acquisition/report.json CHECKS_OUT=build/checks_acquisition
ECO_ACQ_OWN = OWN_VARIANT_rdch_group=acq OWN_VARIANT_rdch_top=acq SCAN_WORK=$(RDCH_ROOT)/build/scan_shift_acquisition

.PHONY: scan-shift-acquisition-rdch_group scan-shift-acquisition-rdch_top xreset-acquisition checks-acquisition
scan-shift-acquisition-rdch_group:
	$(MAKE) --no-print-directory scan-shift-rdch_group $(ECO_ACQ_OWN)

scan-shift-acquisition-rdch_top:
	$(MAKE) --no-print-directory scan-shift-rdch_top $(ECO_ACQ_OWN)

xreset-acquisition: eco-rtl
	$(OWN_PYTHON) $(OWN_ROOT)/scripts/xreset.py --rtl $(ECO_ACQ_RTL) --work $(XRESET_WORK)/acquisition

checks-acquisition:
	$(MAKE) --no-print-directory checks $(ECO_ACQ_CHECKS) $(if $(CHECKS_TARGETS_ONLY),CHECKS_TARGETS="$(CHECKS_TARGETS_ONLY)")

# Whole sign-off of release 1.1
# Release 1.0's databases are built first, as make signoff-1.0 builds them.
# The partition's ECO needs the top's routing (its wires over the partition
# become blockages), so it follows the top's flow. Then the partition's signoff
# run and scan shift, the top's ECO stage, the top's scan shift (on release
# 1.0's top netlist, which the top's [frozen] table holds) and the checks on
# the RTL and model go side by side; the top's signoff run waits for the
# partition's, whose verdict it reads.
.PHONY: acq-group-eco acq-group-signoff acq-group-scan acq-top-eco acq-top-signoff acq-top-scan \
	acq-checks-flow acq-misc
SIGNOFF_GROUP_ACQ_JOBS ?= 4

acq-group-eco:
	@$(call SIGNOFF_STAMP,start partition ECO of release 1.1)
	$(MAKE) --no-print-directory eco-abstract-rdch_group || echo "partition ECO of release 1.1" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end partition ECO of release 1.1)

acq-group-signoff: acq-group-eco
	@$(call SIGNOFF_STAMP,start signoff rdch_group_acquisition)
	$(SIGNOFF) run signoff/rdch_group_acquisition.toml $(SIGNOFF_RUN_ARGS) --out build/signoff/rdch_group_acquisition \
	    -j $(SIGNOFF_GROUP_ACQ_JOBS) || echo "signoff rdch_group_acquisition" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end signoff rdch_group_acquisition)

acq-group-scan: acq-group-eco
	$(MAKE) --no-print-directory scan-shift-acquisition-rdch_group OWN_PENDING=signoff/pending \
	    || echo "own check scan shift rdch_group release 1.1" >> $(SIGNOFF_STATUS)

acq-top-eco: acq-group-eco
	@$(call SIGNOFF_STAMP,start top ECO of release 1.1)
	$(MAKE) --no-print-directory eco-acquisition-rdch_top || echo "top ECO of release 1.1" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end top ECO of release 1.1)

acq-top-signoff: acq-top-eco acq-group-signoff
	@$(call SIGNOFF_STAMP,start signoff rdch_top_acquisition)
	$(SIGNOFF) run signoff/rdch_top_acquisition.toml $(SIGNOFF_RUN_ARGS) --out build/signoff/rdch_top_acquisition \
	    -j $(SIGNOFF_TOP_JOBS) || echo "signoff rdch_top_acquisition" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end signoff rdch_top_acquisition)

acq-top-scan: acq-group-eco
	@$(call SIGNOFF_STAMP,start top scan shift of release 1.1)
	$(MAKE) --no-print-directory scan-shift-acquisition-rdch_top OWN_PENDING=signoff/pending \
	    NETLIST=$(ECO_ACQ_TOP_RESULTS)/eco/6_final.v || echo "own check scan shift rdch_top release 1.1" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end top scan shift of release 1.1)

acq-checks-flow: acq-top-eco
	$(MAKE) --no-print-directory checks-acquisition CHECKS_TARGETS_ONLY="$(filter-out check-ir-sum,$(CHECKS_TARGETS))" \
	    CHECKS_PENDING=signoff/pending || echo "own checks release 1.1" >> $(SIGNOFF_STATUS)

acq-misc:
	$(MAKE) --no-print-directory xreset-acquisition || echo "own check xreset release 1.1" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory survey-acquisition || echo "acquisition survey" >> $(SIGNOFF_STATUS)

signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_STATUS) $(SIGNOFF_TIMES)
	@$(call SIGNOFF_STAMP,start partition flow)
	$(MAKE) --no-print-directory final-rdch_group
	@$(call SIGNOFF_STAMP,end partition flow)
	$(MAKE) --no-print-directory group-final
	$(MAKE) --no-print-directory top-flow
	$(MAKE) --no-print-directory -j 6 acq-top-signoff acq-group-scan acq-top-scan acq-checks-flow acq-misc
	@$(call SIGNOFF_STAMP,start IR sum)
	$(MAKE) --no-print-directory checks-acquisition CHECKS_TARGETS_ONLY=check-ir-sum CHECKS_PENDING=signoff/pending \
	    || echo "own check IR sum release 1.1" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end IR sum)
	@cat $(SIGNOFF_TIMES)
	@if [ -s $(SIGNOFF_STATUS) ]; then echo "make signoff: missed:"; cat $(SIGNOFF_STATUS); exit 1; fi
	@echo "make signoff: release 1.0's databases built, and every level of release 1.1 passed"

# The release bars of release 1.1
.PHONY: release-acquisition
release-acquisition:
	$(SIGNOFF) run signoff/rdch_group_acquisition.toml --release --out build/signoff/release_rdch_group_acquisition -j $(SIGNOFF_GROUP_JOBS)
	$(SIGNOFF) run signoff/rdch_top_acquisition.toml --release --out build/signoff/release_rdch_top_acquisition -j $(SIGNOFF_TOP_JOBS)

# Hand-off views of release 1.1, beside release 1.0's
.PHONY: handoff-acquisition
handoff: handoff-acquisition

handoff-acquisition:
	$(MAKE) --no-print-directory handoff-rdch_group handoff-rdch_top HANDOFF_OUT=build/handoff/release_1.1 \
	    HANDOFF_GROUP_RESULTS=$(ECO_ACQ_GROUP_RESULTS)/acq HANDOFF_TOP_RESULTS=$(ECO_ACQ_TOP_RESULTS)/acq \
	    HANDOFF_GROUP_VIEWS=$(ECO_ACQ_GROUP_VIEWS) \
	    HANDOFF_GROUP_REPORT=build/signoff/release_rdch_group_acquisition/report.json \
	    HANDOFF_TOP_REPORT=build/signoff/release_rdch_top_acquisition/report.json
