# Included by the top Makefile, after flow/finish.mk.
# Revision 0x02 as a functional ECO on release 1.0's final database. The
# patched copy of the sources and every result of the ECO stand under
# $(REV2), laid out as the release's build folder, so that the release's
# finishing, view and check recipes run on it unchanged.
REV2 = $(BUILD)/rev2
REV2_SYNTH = $(REV2)/synth/results/sky130hd/cluny_ntx/base
REV2_SIGNOFF_CONFIG := signoff/cluny_ntx_rev2.toml
SKY130_TT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: rev2-src rev2-synth rev2-patch rev2-eco rev2-views rev2-checks rev2-signoff signoff-ci-rev2 rev2-picture

# PATCHED SOURCES
rev2-src: $(REV2)/design.json
$(REV2)/design.json: eco/rtl.patch eco/bench.patch design.json $(RTL) $(wildcard tb/*.sv tb/models/*) \
  $(wildcard model/*.py) $(wildcard tests/cases/*/*)
	rm -rf $(REV2)/src
	mkdir -p $(REV2)/src
	cp -r rtl tb model tests $(REV2)/src/
	patch -s -d $(REV2)/src -p1 < eco/rtl.patch
	patch -s -d $(REV2)/src -p1 < eco/bench.patch
	sed -e 's#"rtl/#"$(REV2)/src/rtl/#' -e 's#"tb/#"$(REV2)/src/tb/#' -e 's#"tests/#"$(REV2)/src/tests/#' \
	  design.json > $@

# SYNTHESIS OF THE PATCHED COPY
# The release's synthesis settings, on the patched RTL.
rev2-synth: $(REV2_SYNTH)/1_synth.odb
$(REV2_SYNTH)/1_synth.odb: $(REV2)/design.json flow/config.mk constraints/func.sdc $(BUILD)/memories/list.tsv
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  BUILD=$(abspath $(BUILD)) WORK_HOME=$(abspath $(REV2)/synth) \
	  VERILOG_FILES="$(abspath $(sort $(wildcard $(REV2)/src/rtl/*.sv)))" \
	  MAC_UNITS=$(MAC_UNITS) NUM_CORES=$(THREADS) clean_synth synth
	scripts/check_no_512.sh $(REV2_SYNTH)/1_2_yosys.v

# CHANGED CONES
# Both synthesized netlists are flattened as the flow names them, then
# compared endpoint by endpoint against the release's routed netlist.
rev2-patch: $(REV2)/compare/patch.tcl
$(REV2)/compare/patch.tcl: $(REV2_SYNTH)/1_synth.odb $(SYNTH_RESULTS)/1_synth.odb $(BUILD)/final/final.v \
  eco/cone_patch.py eco/flatten.tcl
	mkdir -p $(REV2)/compare
	DATABASE=$(SYNTH_RESULTS)/1_synth.odb NETLIST=$(REV2)/compare/released.v $(OPENROAD) eco/flatten.tcl
	DATABASE=$(REV2_SYNTH)/1_synth.odb NETLIST=$(REV2)/compare/patched.v $(OPENROAD) eco/flatten.tcl
	$(PYTHON) eco/cone_patch.py $(REV2)/compare/released.v $(REV2)/compare/patched.v $(BUILD)/final/final.v \
	  --liberty $(SKY130_TT_LIB) --patch $@ --report $(REV2)/compare/cones.txt

# ECO ON THE ROUTED DATABASE
# The result stands where the release's finishing stage reads its input.
rev2-eco: $(REV2)/eco/eco.odb
$(REV2)/eco/eco.odb: $(BUILD)/final/final.odb $(REV2)/compare/patch.tcl eco/functional_eco.tcl eco/eco_finish.tcl \
  eco/pin_access.tcl $(FLOW_SCRIPTS) constraints/func.sdc
	mkdir -p $(REV2)/eco
	ln -sfn $(abspath $(BUILD)/memories) $(REV2)/memories
	BUILD=$(BUILD) INPUT=$(BUILD)/final/final.odb PATCH=$(REV2)/compare/patch.tcl REPORTS=$(REV2)/eco \
	  OUTPUT=$(REV2)/eco/detailed_route.odb $(OPENROAD) -log $(REV2)/eco/eco.log eco/functional_eco.tcl
	BUILD=$(BUILD) INPUT=$(REV2)/eco/detailed_route.odb REPORTS=$(REV2)/eco OUTPUT=$(REV2)/eco/routed.odb \
	  $(OPENROAD) -log $(REV2)/eco/eco_finish.log eco/eco_finish.tcl
	BUILD=$(BUILD) DATABASE=$(REV2)/eco/routed.odb OUT=$(REV2)/eco/extracted REQUIRE_CLEAN=1 \
	  $(OPENROAD) -log $(REV2)/eco/extract.log flow/extract.tcl
	mv $(REV2)/eco/routed.odb $@

# FINAL DATABASE, GDS AND VIEWS OF RELEASE 1.1
# The release's recipes with BUILD set to the ECO's folder; -o keeps make
# from reaching back into the release's stages.
rev2-views: $(REV2)/eco/eco.odb
	$(MAKE) BUILD=$(REV2) -o $(REV2)/eco/eco.odb -o $(REV2)/memories/list.tsv views

# OWN CHECKS ON THE ECO'S FINAL LAYOUT
rev2-checks: rev2-views
	scripts/check_no_512.sh $(REV2_SYNTH)/1_2_yosys.v $(REV2)/final/final.v
	$(MAKE) BUILD=$(REV2) NETLIST=$(REV2)/final/final.v DESIGN=$(REV2)/design.json \
	  floorplan-check-final scan-check four-state clock-slew clock-skew views-check pin-order-check
	cmp $(BUILD)/views/cluny_ntx.lef $(REV2)/views/cluny_ntx.lef
	cmp $(BUILD)/views/cluny_ntx.pins $(REV2)/views/cluny_ntx.pins
	@echo "release 1.1 LEF and pin order equal release 1.0's"

# SIGN-OFF OF THE ECO
rev2-signoff: rev2-checks
	signoff run $(REV2_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# CI: THE PATCHED COPY'S LOCK, DESIGN AND BENCH
signoff-ci-rev2: $(REV2)/design.json
	signoff run $(REV2_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci_rev2

# PICTURE
# doc/eco_rev2.png: the cells that the ECO added and removed, over the die.
rev2-picture: $(REV2)/final/final.odb $(BUILD)/final/final.odb eco/eco_picture.tcl eco/eco_picture.py
	DATABASE=$(BUILD)/final/final.odb BOXES=$(REV2)/release_boxes.txt $(OPENROAD) eco/eco_picture.tcl
	DATABASE=$(REV2)/final/final.odb BOXES=$(REV2)/eco_boxes.txt $(OPENROAD) eco/eco_picture.tcl
	$(PYTHON_EXE) eco/eco_picture.py $(REV2)/release_boxes.txt $(REV2)/eco_boxes.txt doc/eco_rev2.png
