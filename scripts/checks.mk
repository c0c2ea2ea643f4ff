# Project checks beside signoff

SHELL := /bin/bash
PYTHON ?= python3

# Inputs: each level's final results and signoff reports
CHECKS_GROUP_RESULTS ?= build/flow/rdch_group/results/asap7/rdch_group/eco
CHECKS_TOP_RESULTS ?= build/flow/rdch_top/results/asap7/rdch_top/eco
CHECKS_TOP ?= rdch_top
CHECKS_PARTITIONS ?= u_group0,u_group1,u_group2,u_group3
CHECKS_GROUP_NETLIST ?= $(CHECKS_GROUP_RESULTS)/6_final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
CHECKS_GROUP_SPEF ?= $(CHECKS_GROUP_RESULTS)/6_final.spef
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
CHECKS_GROUP_ODB ?= $(CHECKS_GROUP_RESULTS)/6_final.odb
CHECKS_GROUP_LIBERTY ?= build/flow/rdch_group/abstract/rdch_group_ss.lib
CHECKS_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_LEVELS ?= rdch_group,rdch_top
CHECKS_SDC ?= constraints/$(CHECKS_TOP)_{mode}.sdc
CHECKS_GROUP_REPORT ?= build/signoff/rdch_group/report.json
CHECKS_TOP_REPORT ?= build/signoff/rdch_top/report.json
CHECKS_OUT ?= build/checks
CHECKS_PENDING ?=

CHECKS_RUN = $(PYTHON) scripts/checks
CHECKS_LIST = $(if $(CHECKS_PENDING),--pending $(CHECKS_PENDING))
CHECKS_FLAT_INPUTS = --top $(CHECKS_TOP) --partitions $(CHECKS_PARTITIONS) \
	--top-netlist $(CHECKS_TOP_NETLIST) --partition-netlist $(CHECKS_GROUP_NETLIST) \
	--top-spef $(CHECKS_TOP_SPEF) --partition-spef $(CHECKS_GROUP_SPEF)
CHECKS_FLAT_SOURCES = $(CHECKS_TOP_NETLIST) $(CHECKS_GROUP_NETLIST) $(CHECKS_TOP_SPEF) $(CHECKS_GROUP_SPEF)
CHECKS_INTERFACE = --top $(CHECKS_TOP) --top-netlist $(CHECKS_TOP_NETLIST) --partition-liberty $(CHECKS_GROUP_LIBERTY)
CHECKS_DATABASES = --levels $(CHECKS_LEVELS) --partition-odb $(CHECKS_GROUP_ODB) --top-odb $(CHECKS_TOP_ODB)

.PHONY: checks check-flat-timing check-clock-tree check-skew-schedule check-slvt-share \
	check-hold-buffer-share check-utilization check-ir-sum checks-bad

# Run every check, in order, and fail at the end if any failed
CHECKS_TARGETS = check-flat-timing check-clock-tree check-skew-schedule check-slvt-share \
	check-hold-buffer-share check-utilization check-ir-sum

checks:
	@failed=""; \
	for target in $(CHECKS_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: every check passed"

# Flat timing; its clock arrivals feed the clock tree and schedule checks
check-flat-timing:
	$(CHECKS_RUN)/flat_timing.py $(CHECKS_FLAT_INPUTS) --sdc '$(CHECKS_SDC)' \
	    --out $(CHECKS_OUT)/flat_timing $(CHECKS_LIST)

check-clock-tree:
	$(CHECKS_RUN)/clock_tree.py --arrivals-dir $(CHECKS_OUT)/flat_timing --partitions $(CHECKS_PARTITIONS) \
	    $(CHECKS_INTERFACE) --out $(CHECKS_OUT)/clock_tree --newer-than $(CHECKS_FLAT_SOURCES) $(CHECKS_LIST)

check-skew-schedule:
	$(CHECKS_RUN)/skew_schedule.py --arrivals-dir $(CHECKS_OUT)/flat_timing --partitions $(CHECKS_PARTITIONS) \
	    --partition-netlist $(CHECKS_GROUP_NETLIST) $(CHECKS_INTERFACE) --out $(CHECKS_OUT)/skew_schedule \
	    --newer-than $(CHECKS_FLAT_SOURCES) $(CHECKS_LIST)

# Database checks at each level
check-slvt-share:
	$(CHECKS_RUN)/slvt_share.py $(CHECKS_DATABASES) --out $(CHECKS_OUT)/slvt_share $(CHECKS_LIST)

check-hold-buffer-share:
	$(CHECKS_RUN)/hold_buffer_share.py $(CHECKS_DATABASES) --out $(CHECKS_OUT)/hold_buffer_share $(CHECKS_LIST)

check-utilization:
	$(CHECKS_RUN)/utilization.py $(CHECKS_DATABASES) --out $(CHECKS_OUT)/utilization $(CHECKS_LIST)

# Static IR drop of both levels, from whole signoff runs
check-ir-sum:
	$(CHECKS_RUN)/ir_sum.py --partition-report $(CHECKS_GROUP_REPORT) --top-report $(CHECKS_TOP_REPORT) $(CHECKS_LIST)

# Bad inputs
# Each check runs on its bad input and must fail with the miss that the input
# plants. The bad databases are made from the partition's database.
CHECKS_BAD = $(CHECKS_OUT)/bad
CHECKS_BAD_SOURCE ?= $(CHECKS_GROUP_ODB)
CHECKS_BAD_SDC ?= tests/cases/checks/flat_timing_tight_{mode}.sdc
CHECKS_CASES = tests/cases/checks

# $(1) run name, $(2) command, $(3) pattern that its CHECK line must match
define CHECKS_MUST_FAIL
	@mkdir -p $(CHECKS_BAD)
	@set -o pipefail; if $(2) 2>&1 | tee $(CHECKS_BAD)/$(1).log; then \
	    echo "checks-bad: $(1) passed a bad input"; exit 1; fi
	@grep -Eq '^CHECK .*$(3)' $(CHECKS_BAD)/$(1).log || { echo "checks-bad: $(1) failed for another reason"; exit 1; }
	@echo "checks-bad: $(1) failed as it must"
endef

# $(1) generator in tests/cases/checks, $(2) database to write
define CHECKS_BAD_DATABASE
	@mkdir -p $(CHECKS_BAD)
	rm -f $(2)
	RDCH_BAD_SOURCE=$(CHECKS_BAD_SOURCE) RDCH_BAD_DB=$(2) \
	    openroad -exit -no_init -no_splash -threads 1 $(CHECKS_CASES)/$(1).tcl
endef

checks-bad:
	$(call CHECKS_MUST_FAIL,flat_timing,$(CHECKS_RUN)/flat_timing.py $(CHECKS_FLAT_INPUTS) --modes func \
	    --sdc '$(CHECKS_BAD_SDC)' --out $(CHECKS_BAD)/flat_timing,FAIL func: setup ss -.*misses: func setup ss)
	$(PYTHON) $(CHECKS_CASES)/skewed_arrivals.py $(CHECKS_BAD)/clock_arrivals_skewed
	$(call CHECKS_MUST_FAIL,clock_tree,$(CHECKS_RUN)/clock_tree.py --arrivals-dir $(CHECKS_BAD)/clock_arrivals_skewed \
	    --interface $(CHECKS_BAD)/clock_arrivals_skewed/interface_registers.csv \
	    --out $(CHECKS_BAD)/clock_tree,misses: .*ss partition skew)
	$(call CHECKS_MUST_FAIL,clock_tree_unfaced,$(CHECKS_RUN)/clock_tree.py \
	    --arrivals-dir $(CHECKS_BAD)/clock_arrivals_skewed --interface $(CHECKS_CASES)/interface_no_group3.csv \
	    --out $(CHECKS_BAD)/clock_tree,cannot run: .*no top register faces u_group3)
	$(call CHECKS_MUST_FAIL,skew_schedule_port_register,$(CHECKS_RUN)/skew_schedule.py \
	    --schedule $(CHECKS_CASES)/skew_schedule_port_register.csv --arrivals-dir $(CHECKS_BAD)/flat_timing \
	    --partitions $(CHECKS_PARTITIONS) --partition-netlist $(CHECKS_GROUP_NETLIST) $(CHECKS_INTERFACE) \
	    --out $(CHECKS_BAD)/skew_schedule,is a partition port register)
	$(call CHECKS_MUST_FAIL,skew_schedule_too_far,$(CHECKS_RUN)/skew_schedule.py \
	    --schedule $(CHECKS_CASES)/skew_schedule_too_far.csv --arrivals-dir $(CHECKS_BAD)/flat_timing \
	    --partitions $(CHECKS_PARTITIONS) --partition-netlist $(CHECKS_GROUP_NETLIST) $(CHECKS_INTERFACE) \
	    --out $(CHECKS_BAD)/skew_schedule,is outside [+]-120)
	$(call CHECKS_MUST_FAIL,skew_schedule_interface_register,$(CHECKS_RUN)/skew_schedule.py \
	    --schedule $(CHECKS_CASES)/skew_schedule_interface_register.csv --arrivals-dir $(CHECKS_BAD)/flat_timing \
	    --partitions $(CHECKS_PARTITIONS) --partition-netlist $(CHECKS_GROUP_NETLIST) $(CHECKS_INTERFACE) \
	    --out $(CHECKS_BAD)/skew_schedule,is a top register at the pins of u_group1)
	$(call CHECKS_BAD_DATABASE,slvt_heavy,$(CHECKS_BAD)/slvt_heavy.odb)
	$(call CHECKS_MUST_FAIL,slvt_share,$(CHECKS_RUN)/slvt_share.py --levels rdch_group \
	    --partition-odb $(CHECKS_BAD)/slvt_heavy.odb --out $(CHECKS_BAD)/slvt_share,misses: rdch_group)
	$(call CHECKS_BAD_DATABASE,hold_heavy,$(CHECKS_BAD)/hold_heavy.odb)
	$(call CHECKS_MUST_FAIL,hold_buffer_share,$(CHECKS_RUN)/hold_buffer_share.py --levels rdch_group \
	    --partition-odb $(CHECKS_BAD)/hold_heavy.odb --out $(CHECKS_BAD)/hold_buffer_share,misses: rdch_group)
	$(call CHECKS_BAD_DATABASE,core_overfull,$(CHECKS_BAD)/core_overfull.odb)
	$(call CHECKS_MUST_FAIL,utilization,$(CHECKS_RUN)/utilization.py --levels rdch_group \
	    --partition-odb $(CHECKS_BAD)/core_overfull.odb --out $(CHECKS_BAD)/utilization,exceeds the core)
	$(PYTHON) $(CHECKS_CASES)/ir_reports.py $(CHECKS_BAD)/ir_reports
	$(call CHECKS_MUST_FAIL,ir_sum_over,$(CHECKS_RUN)/ir_sum.py \
	    --partition-report $(CHECKS_BAD)/ir_reports/ir_sum_over/rdch_group/report.json \
	    --top-report $(CHECKS_BAD)/ir_reports/ir_sum_over/rdch_top/report.json,misses: VSS)
	$(call CHECKS_MUST_FAIL,ir_sum_missing,$(CHECKS_RUN)/ir_sum.py \
	    --partition-report $(CHECKS_BAD)/ir_reports/ir_sum_missing/rdch_group/report.json \
	    --top-report $(CHECKS_BAD)/ir_reports/ir_sum_missing/rdch_top/report.json,no drop for VSS)
	@echo "checks-bad: every check failed on its bad input"
