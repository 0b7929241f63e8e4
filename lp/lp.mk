# Included by the top Makefile, after eco/eco.mk.
# Release 2.0 is revision 0x02's function with gated macro clocks, laid out
# afresh. Its sources are a copy with revision 0x02's patches, the low-power
# patch and the gated SRAM wrapper (lp/rtl), and every result stands under
# $(LP), laid out as the release's build folder, so that release 1.0's stage
# recipes run on it.
LP = $(BUILD)/lp
LP_SYNTH = $(LP)/synth/results/sky130hd/cluny_ntx/base
LP_SIGNOFF_CONFIG := signoff/cluny_ntx_lp.toml
LP_STAGE = $(MAKE) BUILD=$(LP) ECO_SLEW=1 -o $(LP)/memories/list.tsv

.PHONY: lp-src lp-synth lp-place lp-views lp-checks lp-signoff signoff-ci-lp netlist-check lp-picture

# PATCHED SOURCES
lp-src: $(LP)/design.json
$(LP)/design.json: lp/rtl.patch $(wildcard lp/rtl/*.sv) eco/rtl.patch eco/bench.patch design.json $(RTL) \
  $(wildcard tb/*.sv tb/models/*) $(wildcard model/*.py) $(wildcard tests/cases/*/*)
	rm -rf $(LP)/src
	mkdir -p $(LP)/src
	cp -r rtl tb model tests $(LP)/src/
	patch -s -d $(LP)/src -p1 < eco/rtl.patch
	patch -s -d $(LP)/src -p1 < eco/bench.patch
	patch -s -d $(LP)/src -p1 < lp/rtl.patch
	cp lp/rtl/*.sv $(LP)/src/rtl/
	sed -e '/"rtl\/ntx_sram_256x32.sv",/a\    "rtl/ntx_sram_256x32_gated.sv",' design.json | \
	  sed -e 's#"rtl/#"$(LP)/src/rtl/#' -e 's#"tb/#"$(LP)/src/tb/#' -e 's#"tests/#"$(LP)/src/tests/#' > $@

# SYNTHESIS
# The release's synthesis settings, on the patched copy.
lp-synth: $(LP_SYNTH)/1_synth.odb
$(LP_SYNTH)/1_synth.odb: $(LP)/design.json flow/config.mk constraints/func.sdc $(BUILD)/memories/list.tsv
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  BUILD=$(abspath $(BUILD)) WORK_HOME=$(abspath $(LP)/synth) \
	  VERILOG_FILES="$(abspath $(sort $(wildcard $(LP)/src/rtl/*.sv)))" \
	  MAC_UNITS=$(MAC_UNITS) NUM_CORES=$(THREADS) clean_synth synth
	scripts/check_no_512.sh $(LP_SYNTH)/1_2_yosys.v

# LAYOUT AND VIEWS
# The release's stages with BUILD set to $(LP). The synthesis is made here
# first, so the stage make finds it newer than rtl/ and never runs the
# release's synthesis rule on it; -o keeps it off the memory list, a link to
# the release's.
$(LP)/memories/list.tsv: $(BUILD)/memories/list.tsv
	mkdir -p $(LP)
	ln -sfn $(abspath $(BUILD)/memories) $(LP)/memories
lp-place: $(LP_SYNTH)/1_synth.odb $(LP)/memories/list.tsv
	$(LP_STAGE) place
lp-views: $(LP_SYNTH)/1_synth.odb $(LP)/memories/list.tsv
	$(LP_STAGE) views

# OWN CHECKS
# Pins, pin order and outline are compared with release 1.0's final
# database by signoff's frozen check, the port registers' clock arrival and
# the timing model's port arcs with release 1.0's views here.
lp-checks: lp-views
	scripts/check_no_512.sh $(LP_SYNTH)/1_2_yosys.v $(LP)/final/final.v
	$(LP_STAGE) NETLIST=$(LP)/final/final.v DESIGN=$(LP)/design.json \
	  floorplan-check-final scan-check four-state clock-slew clock-skew views-check pin-order-check
	$(LP_STAGE) NETLIST=$(LP)/final/final.v DESIGN=$(LP)/design.json GATED=1 macro-clock-check
	$(MAKE) port-latency-check BUILD_A=$(BUILD) BUILD_B=$(LP)

# SIGN-OFF
lp-signoff: lp-checks
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# CI: LOCK, DESIGN AND BENCH OF THE LOW-POWER COPY
signoff-ci-lp: $(LP)/design.json
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci_lp

# RELEASED NETLISTS
# The low-power changes live in lp/, so the synthesized netlists of release
# 1.0 and revision 0x02 must stay those of the releases.
netlist-check: $(SYNTH_RESULTS)/1_synth.odb $(REV2_SYNTH)/1_synth.odb
	scripts/check_release_netlists.sh release-1.0=$(SYNTH_RESULTS)/1_2_yosys.v \
	  revision-0x02=$(REV2_SYNTH)/1_2_yosys.v

# PICTURE
# doc/layout_lp.png, release 2.0's GDS drawn as release 1.0's doc/layout.png.
lp-picture: $(LP)/final/final.gds
	$(PYTHON_EXE) scripts/layout_picture_gds.py $(LP)/final/final.gds doc/layout_lp.png 1500
