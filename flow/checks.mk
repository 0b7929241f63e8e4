# Included by the top Makefile, from the project's root.
BUILD ?= build
NETLIST ?= $(BUILD)/final/final.v

.PHONY: scan-check four-state

# SCAN SHIFT ON A NETLIST OR DATABASE
scan-check:
	BUILD=$(BUILD) scripts/scan_shift_check.sh $(NETLIST)

# FOUR-STATE RESET CHECK ON THE RTL
four-state:
	BUILD=$(BUILD) scripts/four_state_check.sh
