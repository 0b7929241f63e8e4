# cluny-ntx build: RTL checks, flow stages and sign-off

SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CONFIG := signoff/cluny_ntx.toml
THREADS ?= 8

.PHONY: all cases model-test bench-units ci signoff-ci early picture sources signoff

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

early: build/place/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early build/place/placed.odb --out build/signoff_early

ci: signoff-ci netlist-check early floorplan-check

# SIGN-OFF OF THE LEVEL
# The whole flow to GDS and the hand-off views, the project's own checks on
# the final layout, then every check of signoff.
signoff: views
	scripts/check_no_512.sh $(SYNTH_RESULTS)/1_2_yosys.v build/final/final.v
	$(MAKE) netlist-check
	$(MAKE) floorplan-check-final scan-check four-state clock-slew clock-skew sram-read-budget views-check pin-order-check
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# GENERATED FILES
# Both are committed: the pictures for the README, the feed points for sign-off.
picture: build/place/placed.odb build/final/final.gds
	DATABASE=build/place/placed.odb BOXES=build/place/boxes.txt openroad -no_splash -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/place/boxes.txt doc/floorplan.png
	$(PYTHON_EXE) scripts/layout_picture_gds.py build/final/final.gds doc/layout.png 1500

sources: build/floorplan/pdn.odb
	DATABASE=build/floorplan/pdn.odb SOURCES=signoff/cluny_ntx.sources.toml openroad -no_splash -exit scripts/power_sources.tcl

include flow/flow.mk
include flow/finish.mk
include flow/checks.mk
include formal/formal.mk
