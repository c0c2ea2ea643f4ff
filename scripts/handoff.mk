# Hand-off views, the skew schedule document and the die picture

HANDOFF_OUT ?= build/handoff
HANDOFF_GROUP_RESULTS ?= build/flow/rdch_group/results/asap7/rdch_group/eco
HANDOFF_TOP_RESULTS ?= build/flow/rdch_top/results/asap7/rdch_top/eco
HANDOFF_GROUP_VIEWS ?= build/flow/rdch_group/abstract
# Each level is handed off with the report of its release run (make release)
HANDOFF_GROUP_REPORT ?= build/signoff/release_rdch_group/report.json
HANDOFF_TOP_REPORT ?= build/signoff/release_rdch_top/report.json
HANDOFF_JOBS ?= 2
HANDOFF_PYTHON = $(or $(PYTHON),python3)

.PHONY: handoff handoff-rdch_group handoff-rdch_top handoff-bad skew-schedule-doc die-picture

# Hand off each level from its existing results, without running a flow stage
handoff: handoff-rdch_group handoff-rdch_top

# Copy the partition's LEF and Liberty from the abstract that the top was built on
handoff-rdch_group:
	$(HANDOFF_PYTHON) scripts/handoff.py rdch_group --results $(HANDOFF_GROUP_RESULTS) --views $(HANDOFF_GROUP_VIEWS) \
	    --report $(HANDOFF_GROUP_REPORT) --read-by $(HANDOFF_TOP_REPORT) --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)

# The top's timing views read the partition's views as handed off
handoff-rdch_top: handoff-rdch_group
	$(HANDOFF_PYTHON) scripts/handoff.py rdch_top --results $(HANDOFF_TOP_RESULTS) \
	    --macro-liberty '$(HANDOFF_OUT)/rdch_group/rdch_group_{corner}.lib' 'views/sram_128x64_2clk_{corner}.lib' \
	    '$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib' \
	    --report $(HANDOFF_TOP_REPORT) --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)

# Show the hand-off failing on a missing and on an empty view, and on constraints left unresolved
HANDOFF_BAD_WORK ?= $(HANDOFF_OUT)/bad

handoff-bad:
	tests/cases/handoff/missing_view.sh $(HANDOFF_BAD_WORK) $(HANDOFF_GROUP_RESULTS)
	$(HANDOFF_PYTHON) tests/cases/handoff/unresolved_sdc.py $(HANDOFF_BAD_WORK)/unresolved

# Skew schedule document from the flat timing of a named run: make skew-schedule-doc RUN=r09
SKEW_DOC ?= doc/skew_schedule.rst
SKEW_DOC_ARRIVALS ?= $(CHECKS_OUT)/flat_timing

skew-schedule-doc:
	@if [ -z "$(RUN)" ]; then echo "skew-schedule-doc: name the run whose flat timing it reads, as RUN=rNN"; exit 1; fi
	$(HANDOFF_PYTHON) scripts/skew_schedule_doc.py --run $(RUN) --arrivals-dir $(SKEW_DOC_ARRIVALS) \
	    --top-netlist $(CHECKS_TOP_NETLIST) --partition-netlist $(CHECKS_GROUP_NETLIST) \
	    --top-spef $(CHECKS_TOP_SPEF) --partition-spef $(CHECKS_GROUP_SPEF) \
	    --work $(HANDOFF_OUT)/skew_schedule --out $(SKEW_DOC)

# Picture of the top's whole die from a named run: make die-picture RUN=r16
DIE_PICTURE_ODB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
DIE_PICTURE_PNG = runs/images/$(RUN)_rdch_top_die.png

die-picture:
	@if [ -z "$(RUN)" ]; then echo "die-picture: name the run that built $(DIE_PICTURE_ODB), as RUN=rNN"; exit 1; fi
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py --odb $(DIE_PICTURE_ODB) --run $(RUN) --width 1600 \
	    --png $(DIE_PICTURE_PNG)
