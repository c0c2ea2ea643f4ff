# jacaranda-rdch build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: help ci cases model-test bench bench-group early signoff-group signoff-top signoff

help:
	@echo "make ci            CI set: model self-test, lock, design, bench, mutants, partition through placement, early checks"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make model-test    reference model self-test and long run"
	@echo "make bench         signoff lock, design and bench checks at both levels"
	@echo "make mutant-proofs equivalence proofs of the mutants that no bench run can catch"
	@echo "make place-rdch_group / place-rdch_top   flow through placement"
	@echo "make signoff       every level to GDS, a whole signoff run of each and the own checks"
	@echo "make handoff       GDS, LEF, Liberty, netlists, SPEF, SDC and skew schedule of each level in build/handoff"
	@echo "make die-picture RUN=rNN   picture of the top's whole die in runs/images"

# Reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/long_run.py --short

# CI set, each part in its own output folder
# make ci runs the parts side by side. The stage runner must not run two stages
# of one level at once, so the top's early check waits for ci-place before it
# places the partition and writes its abstract.
GROUP_BASE = build/flow/rdch_group/results/asap7/rdch_group/base
TOP_BASE = build/flow/rdch_top/results/asap7/rdch_top/base

# Cores of each part
# Together the parts stay within 15 cores. The flow runs one tool at a time,
# and only global placement is threaded, so most cores go to the top's mutants.
CI_PARTS = 7
CI_CORES_FUNCTION_TOP = 9
CI_CORES_FUNCTION_GROUP = 3
CI_CORES_EARLY_GROUP = 4
CI_CORES_EARLY_TOP = 6

.PHONY: ci-parts ci-model ci-function ci-function-top ci-function-group ci-mutant-proofs ci-early-group ci-early-top ci-floorplan-fault ci-xreset

ci:
	$(MAKE) --no-print-directory -j $(CI_PARTS) --output-sync=line ci-parts
	@echo "ci: every part passed"

ci-parts: ci-model ci-function ci-mutant-proofs ci-early-group ci-early-top ci-floorplan-fault ci-xreset

ci-model:
	$(PYTHON) model/test_model.py

ci-function: ci-function-top ci-function-group

ci-function-top:
	$(SIGNOFF) run signoff/rdch_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_rdch_top -j $(CI_CORES_FUNCTION_TOP)

ci-function-group:
	$(SIGNOFF) run signoff/rdch_group.toml --only lock,design,coverage --out build/signoff/ci_function_rdch_group -j $(CI_CORES_FUNCTION_GROUP)

# One core: Yosys and ABC, about four minutes
ci-mutant-proofs: mutant-proofs

ci-early-group: ci-place
	$(SIGNOFF) run signoff/rdch_group.toml --early $(GROUP_BASE)/3_3_place_gp.odb --out build/signoff/ci_early_rdch_group -j $(CI_CORES_EARLY_GROUP)

ci-early-top: ci-place
	$(MAKE) synth-rdch_top GROUP_ABSTRACT_FROM=place
	$(SIGNOFF) run signoff/rdch_top.toml --early $(TOP_BASE)/1_2_yosys.v --out build/signoff/ci_early_rdch_top -j $(CI_CORES_EARLY_TOP)

# The floorplan check must fail on a partition with one sample pin moved south
ci-floorplan-fault: ci-place
	rm -f build/flow/rdch_group/ci_bad_pin.odb build/flow/rdch_group/logs/asap7/rdch_group/base/ci_floorplan_fault.log
	RDCH_BAD_SOURCE=$(GROUP_BASE)/3_3_place_gp.odb RDCH_BAD_DB=build/flow/rdch_group/ci_bad_pin.odb \
	    openroad -exit -no_init -no_splash tests/cases/move_pin.tcl
	! $(call FLOW_ORFS_RUN,rdch_group) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=ci_floorplan_fault \
	    RDCH_CHECK_DB=$(CURDIR)/build/flow/rdch_group/ci_bad_pin.odb
	grep -q "^FAIL pin_sides" build/flow/rdch_group/logs/asap7/rdch_group/base/ci_floorplan_fault.log
	@echo "ci: check_floorplan failed on the moved pin, as it must"

# Four-state reset simulation, and its failure on an RTL copy with a reset removed
ci-xreset:
	$(MAKE) xreset
	$(MAKE) xreset-bad

# Function checks
bench:
	$(SIGNOFF) run signoff/rdch_top.toml --only lock,design,bench --out build/signoff/bench_rdch_top -j $(JOBS)
	$(SIGNOFF) run signoff/rdch_group.toml --only lock,design --out build/signoff/bench_rdch_group -j $(JOBS)

# The mutants of signoff's draws that no bench run can catch, each proved to
# change no output (tests/mutant_proofs/prove.py says how), each proof beside
# a control that must fail
.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) tests/mutant_proofs/prove.py --out build/mutant_proofs

-include flow/flow.mk
-include scripts/handoff.mk

# Own checks
-include scripts/own_checks.mk
-include scripts/checks.mk

# Every own check on the final results, each miss written to signoff/pending
.PHONY: own-checks
own-checks:
	@failed=""; \
	for target in scan-shift-rdch_group scan-shift-rdch_top xreset; do \
	    $(MAKE) --no-print-directory $$target OWN_PENDING=signoff/pending || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory checks CHECKS_PENDING=signoff/pending || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: every check passed"

# Whole sign-off of every level, partition first
# Each signoff run and each own check runs even when an earlier one misses,
# and the target fails at the end if any did. The top is built on the
# partition's final views, so it starts once the partition's ECO stage and
# views are done; the partition's signoff run goes beside the top's flow, and
# the scan shift simulations and the own checks beside the top's signoff run.
# SIGNOFF_TIMES gets each part's start and end.
SIGNOFF_STATUS = build/signoff/status
SIGNOFF_TIMES = build/signoff/times
SIGNOFF_STAMP = echo "$$(date -u +%FT%TZ) $(1)" >> $(SIGNOFF_TIMES)

# The partition's run shares the machine with the top's 12 flow threads
SIGNOFF_GROUP_JOBS ?= 4

# Each level's run writes its figures to runs/signoff.csv, to be committed
# with the run's record; make release then holds the release bars, which
# compare the figures with that record
SIGNOFF_RUN_ARGS ?= --record

# The top's run has the machine to itself, apart from the scan simulations
SIGNOFF_TOP_JOBS ?= 12

.PHONY: signoff-group-run signoff-top-run top-flow group-final own-simulations own-checks-flow signoff

signoff-group: eco-rdch_group
	$(MAKE) --no-print-directory signoff-group-run

signoff-group-run:
	mkdir -p build/signoff
	@$(call SIGNOFF_STAMP,start signoff rdch_group)
	$(SIGNOFF) run signoff/rdch_group.toml $(SIGNOFF_RUN_ARGS) --out build/signoff/rdch_group -j $(SIGNOFF_GROUP_JOBS) || echo "signoff rdch_group" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end signoff rdch_group)

# The partition's ECO stage and final views
group-final:
	@$(call SIGNOFF_STAMP,start partition ECO and views)
	$(MAKE) --no-print-directory abstract-rdch_group
	@$(call SIGNOFF_STAMP,end partition ECO and views)

# The top from synthesis to its ECO stage, on the partition's final views
top-flow:
	@$(call SIGNOFF_STAMP,start top flow and ECO)
	$(MAKE) --no-print-directory eco-rdch_top
	@$(call SIGNOFF_STAMP,end top flow and ECO)

signoff-top: abstract-rdch_group eco-rdch_top
	$(MAKE) --no-print-directory signoff-top-run

signoff-top-run:
	mkdir -p build/signoff
	@$(call SIGNOFF_STAMP,start signoff rdch_top)
	$(SIGNOFF) run signoff/rdch_top.toml $(SIGNOFF_RUN_ARGS) --out build/signoff/rdch_top -j $(SIGNOFF_TOP_JOBS) || echo "signoff rdch_top" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end signoff rdch_top)

own-simulations:
	@$(call SIGNOFF_STAMP,start scan shift and four-state simulations)
	@for target in scan-shift-rdch_group scan-shift-rdch_top xreset; do \
	    $(MAKE) --no-print-directory $$target OWN_PENDING=signoff/pending || echo "own check $$target" >> $(SIGNOFF_STATUS); \
	done
	@$(call SIGNOFF_STAMP,end scan shift and four-state simulations)

# The release bars on both levels, after make signoff, each in a folder of
# its own; nothing may be open
.PHONY: release release-rdch_group release-rdch_top
release: release-rdch_group release-rdch_top

release-rdch_group:
	$(SIGNOFF) run signoff/rdch_group.toml --release --out build/signoff/release_rdch_group -j $(SIGNOFF_GROUP_JOBS)

release-rdch_top:
	$(SIGNOFF) run signoff/rdch_top.toml --release --out build/signoff/release_rdch_top -j $(SIGNOFF_TOP_JOBS)

# The own checks that read the flow's results, beside the top's signoff run;
# the IR sum reads both signoff reports and comes last
own-checks-flow:
	@$(call SIGNOFF_STAMP,start own checks on the flow's results)
	$(MAKE) --no-print-directory checks CHECKS_TARGETS="$(filter-out check-ir-sum,$(CHECKS_TARGETS))" \
	    CHECKS_PENDING=signoff/pending || echo "own checks" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end own checks on the flow's results)

signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_STATUS) $(SIGNOFF_TIMES)
	@$(call SIGNOFF_STAMP,start partition flow)
	$(MAKE) --no-print-directory final-rdch_group
	@$(call SIGNOFF_STAMP,end partition flow)
	$(MAKE) --no-print-directory group-final
	$(MAKE) --no-print-directory -j 2 signoff-group-run top-flow
	$(MAKE) --no-print-directory -j 3 signoff-top-run own-simulations own-checks-flow
	@$(call SIGNOFF_STAMP,start IR sum)
	$(MAKE) --no-print-directory checks CHECKS_TARGETS=check-ir-sum CHECKS_PENDING=signoff/pending || echo "own check IR sum" >> $(SIGNOFF_STATUS)
	@$(call SIGNOFF_STAMP,end IR sum)
	@cat $(SIGNOFF_TIMES)
	@if [ -s $(SIGNOFF_STATUS) ]; then echo "make signoff: missed:"; cat $(SIGNOFF_STATUS); exit 1; fi
	@echo "make signoff: every level passed"
