# Included by the top Makefile, after flow/flow.mk.

.PHONY: cts route final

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

# FILL, FINAL DATABASE AND GDS
final: $(BUILD)/final/final.gds
$(BUILD)/final/final.gds: $(BUILD)/route/route.odb flow/finish.tcl $(FLOW_SCRIPTS) $(BUILD)/memories/list.tsv
	mkdir -p $(BUILD)/final
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/final/final.log flow/finish.tcl
