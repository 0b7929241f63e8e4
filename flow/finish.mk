# Included by the top Makefile, after flow/flow.mk.

.PHONY: cts route eco final views

# CLOCK TREE
cts: $(BUILD)/cts/cts.odb
$(BUILD)/cts/cts.odb: $(BUILD)/place/placed.odb flow/cts.tcl flow/clock_branches.tcl flow/clock_tree_procs.tcl $(FLOW_SCRIPTS) constraints/func.sdc
	mkdir -p $(BUILD)/cts
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/cts/cts.log flow/cts.tcl

# ROUTING
route: $(BUILD)/route/route.odb
$(BUILD)/route/route.odb: $(BUILD)/cts/cts.odb flow/route.tcl flow/clock_tree_procs.tcl $(FLOW_SCRIPTS) constraints/func.sdc
	mkdir -p $(BUILD)/route
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/route/route.log flow/route.tcl

# EXTRACTION AND ECO
# Two rounds of repair on extracted parasitics, each routing the touched nets
# again. The first round's new nets are timed without parasitics, so the
# second one repairs what their wires then show. A database that fails the
# last extraction's check is removed, so that no later stage starts from it.
$(BUILD)/route/extracted/slow.spef: $(BUILD)/route/route.odb flow/extract.tcl constraints/func.sdc
	BUILD=$(BUILD) DATABASE=$(BUILD)/route/route.odb OUT=$(BUILD)/route/extracted \
	  $(OPENROAD) -log $(BUILD)/route/extract.log flow/extract.tcl
$(BUILD)/eco/eco1.odb: $(BUILD)/route/extracted/slow.spef flow/eco.tcl $(FLOW_SCRIPTS) constraints/func.sdc
	mkdir -p $(BUILD)/eco
	BUILD=$(BUILD) INPUT=$(BUILD)/route/route.odb SPEF=$(BUILD)/route/extracted OUTPUT=$@ ROUND=1 \
	  $(OPENROAD) -log $(BUILD)/eco/eco1.log flow/eco.tcl
	BUILD=$(BUILD) DATABASE=$@ OUT=$(BUILD)/eco/extracted1 \
	  $(OPENROAD) -log $(BUILD)/eco/extract1.log flow/extract.tcl
# Release 2.0 sets ECO_SLEW: its own round then sizes up the buffers of
# nets that antenna diodes load past the slew limit (lp/eco_slew.tcl).
eco: $(BUILD)/eco/eco.odb
$(BUILD)/eco/eco.odb: $(BUILD)/eco/eco1.odb
	BUILD=$(BUILD) INPUT=$< SPEF=$(BUILD)/eco/extracted1 OUTPUT=$@ ROUND=2 \
	  $(OPENROAD) -log $(BUILD)/eco/eco2.log flow/eco.tcl
ifneq ($(ECO_SLEW),)
	BUILD=$(BUILD) DATABASE=$@ OUT=$(BUILD)/eco/extracted2 \
	  $(OPENROAD) -log $(BUILD)/eco/extract2.log flow/extract.tcl
	BUILD=$(BUILD) INPUT=$@ SPEF=$(BUILD)/eco/extracted2 REPORTS=$(BUILD)/eco OUTPUT=$@ \
	  $(OPENROAD) -log $(BUILD)/eco/eco_slew.log lp/eco_slew.tcl
endif
	BUILD=$(BUILD) DATABASE=$@ OUT=$(BUILD)/eco/extracted REQUIRE_CLEAN=1 \
	  $(OPENROAD) -log $(BUILD)/eco/extract.log flow/extract.tcl || { rm -f $@; exit 1; }

# FILL, FINAL DATABASE AND GDS
final: $(BUILD)/final/final.gds
$(BUILD)/final/final.gds: $(BUILD)/eco/eco.odb flow/finish.tcl $(FLOW_SCRIPTS) $(BUILD)/memories/list.tsv
	mkdir -p $(BUILD)/final
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/final/final.log flow/finish.tcl

# HAND-OFF VIEWS
# Each corner and each mode in a session of its own. A model written with
# several corners loaded takes the slow delays at the fast corner, and a
# session keeps the first SDC that it reads.
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/cluny_ntx_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(BUILD)/views/cluny_ntx_$(mode).sdc) \
  $(BUILD)/views/cluny_ntx.lef $(BUILD)/views/cluny_ntx.gds
$(BUILD)/views/cluny_ntx_%.lib: $(BUILD)/final/final.gds flow/views.tcl constraints/func.sdc scripts/views_liberty_supplies.tcl
	mkdir -p $(BUILD)/views
	BUILD=$(BUILD) CORNER=$* $(OPENROAD) -log $(BUILD)/views/$*.log flow/views.tcl
$(BUILD)/views/cluny_ntx_%.sdc: $(BUILD)/views/cluny_ntx_slow.lib scripts/views_constraints.tcl constraints/%.sdc
	BUILD=$(BUILD) MODE=$* $(OPENROAD) -log $(BUILD)/views/$*.log scripts/views_constraints.tcl
$(BUILD)/views/cluny_ntx.lef: $(BUILD)/final/final.gds scripts/views_layout.tcl scripts/views_lef_antenna.tcl
	mkdir -p $(BUILD)/views
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/views/layout.log scripts/views_layout.tcl
$(BUILD)/views/cluny_ntx.gds: $(BUILD)/final/final.gds
	mkdir -p $(BUILD)/views
	cp $< $@
