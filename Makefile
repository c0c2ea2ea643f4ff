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
	@echo "make place-rdch_group / place-rdch_top   flow through placement"
	@echo "make signoff       every level to GDS and a whole signoff run"

# Reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/long_run.py --short

# Function checks
bench:
	$(SIGNOFF) run signoff/rdch_top.toml --only lock,design,bench --out build/signoff/bench_rdch_top -j $(JOBS)
	$(SIGNOFF) run signoff/rdch_group.toml --only lock,design --out build/signoff/bench_rdch_group -j $(JOBS)

-include flow/flow.mk
