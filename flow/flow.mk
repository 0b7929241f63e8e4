# Included by the top Makefile, from the project's root.
BUILD ?= build
MAC_UNITS ?= 2
THREADS ?= 8
OPENROAD = openroad -no_splash -exit -threads $(THREADS)
SYNTH_RESULTS = $(BUILD)/synth/results/sky130hd/cluny_ntx/base
RTL = $(sort $(wildcard rtl/*.sv))
FLOW_SCRIPTS = flow/setup.tcl

.PHONY: memories synth floorplan place floorplan-check

# MEMORIES
memories: $(BUILD)/memories/list.tsv
$(BUILD)/memories/list.tsv: scripts/setup_memories.sh
	scripts/setup_memories.sh $(BUILD)/memories

# SYNTHESIS
synth: $(SYNTH_RESULTS)/1_synth.odb
$(SYNTH_RESULTS)/1_synth.odb: $(RTL) flow/config.mk constraints/func.sdc $(BUILD)/memories/list.tsv
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  BUILD=$(abspath $(BUILD)) MAC_UNITS=$(MAC_UNITS) NUM_CORES=$(THREADS) clean_synth synth
	scripts/check_no_512.sh $(SYNTH_RESULTS)/1_2_yosys.v

# FLOORPLAN, POWER GRID AND SCAN REPLACEMENT
floorplan: $(BUILD)/floorplan/scan.odb
$(BUILD)/floorplan/floorplan.odb: $(SYNTH_RESULTS)/1_synth.odb flow/floorplan.tcl flow/pin_positions.txt $(FLOW_SCRIPTS) constraints/func.sdc
	mkdir -p $(BUILD)/floorplan
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl
$(BUILD)/floorplan/pdn.odb: $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/floorplan/pdn.log flow/pdn.tcl
$(BUILD)/floorplan/scan.odb: $(BUILD)/floorplan/pdn.odb flow/scan.tcl $(FLOW_SCRIPTS)
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/floorplan/scan.log flow/scan.tcl

# PLACEMENT
place: $(BUILD)/place/placed.odb
$(BUILD)/place/placed.odb: $(BUILD)/floorplan/scan.odb flow/place.tcl flow/scan_chains.tcl $(FLOW_SCRIPTS) constraints/func.sdc
	mkdir -p $(BUILD)/place
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl

floorplan-check: $(BUILD)/place/placed.odb
	DATABASE=$(BUILD)/place/placed.odb $(OPENROAD) scripts/check_floorplan.tcl
