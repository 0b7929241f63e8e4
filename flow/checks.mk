# Included by the top Makefile, from the project's root.
BUILD ?= build
NETLIST ?= $(BUILD)/final/final.v

.PHONY: scan-check four-state floorplan-check-final clock-slew clock-skew sram-read-budget views-check pin-order-check

# SCAN SHIFT ON A NETLIST OR DATABASE
scan-check:
	BUILD=$(BUILD) scripts/scan_shift_check.sh $(NETLIST)

# FOUR-STATE RESET CHECK ON THE RTL
four-state:
	BUILD=$(BUILD) scripts/four_state_check.sh

# FLOORPLAN AND UTILIZATION OF THE FINAL LAYOUT
floorplan-check-final:
	DATABASE=$(BUILD)/final/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# CLOCK-TREE SLEW AT EVERY CORNER AND MODE
clock-slew:
	BUILD=$(BUILD) DATABASE=$(BUILD)/final/final.odb SPEF_DIR=$(BUILD)/views scripts/clock_slew_check.sh

# CLOCK SKEW ACROSS REGISTERS AND SRAMS AT EVERY CORNER
# The target is the specification's (Clocking).
SKEW_LIMIT ?= 0.5
clock-skew:
	BUILD=$(BUILD) DATABASE=$(BUILD)/final/final.odb SPEF_DIR=$(BUILD)/views SKEW_LIMIT=$(SKEW_LIMIT) scripts/clock_skew_check.sh

# SRAM READ PATHS AGAINST THE READ BUDGET AT THE SLOW CORNER
# The budget is the specification's (Clocking), with the macro's 10% derate.
READ_BUDGET ?= 3.3
sram-read-budget:
	BUILD=$(BUILD) DATABASE=$(BUILD)/final/final.odb SPEF=$(BUILD)/views/cluny_ntx_slow.spef BUDGET=$(READ_BUDGET) scripts/sram_read_budget.sh

# HAND-OFF VIEWS AGAINST THE LAYOUT AND THE PIN PLAN
views-check:
	DATABASE=$(BUILD)/final/final.odb VIEWS=$(BUILD)/views $(OPENROAD) scripts/views_check.tcl
pin-order-check:
	DATABASE=$(BUILD)/final/final.odb PINS=$(BUILD)/views/cluny_ntx.pins $(OPENROAD) scripts/pin_order_check.tcl

# RELEASED NETLIST
# The synthesized netlist must equal the released one byte for byte.
.PHONY: netlist-check
netlist-check: $(SYNTH_RESULTS)/1_synth.odb
	scripts/check_release_netlists.sh release-1.2=$(SYNTH_RESULTS)/1_2_yosys.v
