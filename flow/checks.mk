# Included by the top Makefile, from the project's root.
BUILD ?= build
NETLIST ?= $(BUILD)/final/final.v

.PHONY: scan-check four-state floorplan-check-final clock-slew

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
