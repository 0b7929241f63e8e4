# cluny-ntx build: RTL checks, flow stages and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/cluny_ntx.toml
THREADS ?= 8

.PHONY: all cases model-test bench bench-units ci signoff-ci early

all: place

# TEST CASES
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# BENCH AT OTHER MAC_UNITS
bench-units:
	scripts/bench_units.sh 3 4 5 6

# CI
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_ci

early: build/place/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early build/place/placed.odb --out build/signoff_early

ci: signoff-ci place early floorplan-check

include flow/flow.mk
