# Included by the top Makefile, after flow/flow.mk.

.PHONY: cts route eco final views

# CLOCK TREE
cts: $(BUILD)/cts/cts.odb
$(BUILD)/cts/cts.odb: $(BUILD)/place/placed.odb flow/cts.tcl $(FLOW_SCRIPTS) constraints/func.sdc
	mkdir -p $(BUILD)/cts
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/cts/cts.log flow/cts.tcl

# ROUTING
route: $(BUILD)/route/route.odb
$(BUILD)/route/route.odb: $(BUILD)/cts/cts.odb flow/route.tcl $(FLOW_SCRIPTS) constraints/func.sdc
	mkdir -p $(BUILD)/route
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/route/route.log flow/route.tcl

# EXTRACTION AND ECO
# Repair on extracted parasitics, and the touched nets routed again.
$(BUILD)/route/extracted/slow.spef: $(BUILD)/route/route.odb flow/extract.tcl constraints/func.sdc
	BUILD=$(BUILD) DATABASE=$(BUILD)/route/route.odb OUT=$(BUILD)/route/extracted \
	  $(OPENROAD) -log $(BUILD)/route/extract.log flow/extract.tcl
eco: $(BUILD)/eco/eco.odb
$(BUILD)/eco/eco.odb: $(BUILD)/route/extracted/slow.spef flow/eco.tcl $(FLOW_SCRIPTS) constraints/func.sdc
	mkdir -p $(BUILD)/eco
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/eco/eco.log flow/eco.tcl
	BUILD=$(BUILD) DATABASE=$(BUILD)/eco/eco.odb OUT=$(BUILD)/eco/extracted \
	  $(OPENROAD) -log $(BUILD)/eco/extract.log flow/extract.tcl

# FILL, FINAL DATABASE AND GDS
final: $(BUILD)/final/final.gds
$(BUILD)/final/final.gds: $(BUILD)/eco/eco.odb flow/finish.tcl $(FLOW_SCRIPTS) $(BUILD)/memories/list.tsv
	mkdir -p $(BUILD)/final
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/final/final.log flow/finish.tcl

# HAND-OFF VIEWS
# Each corner in a session of its own; the typical one also writes the
# netlist, SDC, LEF abstract and pin order.
VIEW_CORNERS = slow typ fast
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/cluny_ntx_$(corner).lib)
$(BUILD)/views/cluny_ntx_%.lib: $(BUILD)/final/final.gds flow/views.tcl constraints/func.sdc
	mkdir -p $(BUILD)/views
	BUILD=$(BUILD) CORNER=$* $(OPENROAD) -log $(BUILD)/views/$*.log flow/views.tcl
	cp $(BUILD)/final/final.gds $(BUILD)/views/cluny_ntx.gds
