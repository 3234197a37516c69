# Caribou-RSE: model, bench, implementation and sign-off

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

.PHONY: all model bench mutants ci ci-function ci-flow early clean handoff handoff_frozen

all: bench

include model/model.mk
include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk
include flow/eco/eco.mk

# Bench, coverage and mutants on the RTL, both levels
bench:
	signoff run signoff/rse_slice.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_rse_slice
	signoff run signoff/rse_engine.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_rse_engine

mutants:
	signoff run signoff/rse_slice.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants_rse_slice
	signoff run signoff/rse_engine.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants_rse_engine

# Early sign-off of constraints and taps on each level's placed database
early: slice_report slice_abstract engine_place
	signoff run signoff/rse_slice.toml -j $(JOBS) --early build/rse_slice/repair/repair.def --out build/signoff/early_rse_slice
	signoff run signoff/rse_engine.toml -j $(JOBS) --early build/rse_engine/repair/repair.def --out build/signoff/early_rse_engine

# The test command
ci-function: model-check mutants

ci-flow: slice_flow early

ci:
	$(MAKE) ci-function
	$(MAKE) ci-flow

clean:
	rm -rf build/*
