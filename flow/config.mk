ifndef PROJECT
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
BUILD ?= $(PROJECT)/build
MAC_UNITS ?= 2

# DESIGN
export DESIGN_NAME = cluny_ntx
export DESIGN_NICKNAME = cluny_ntx
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export VERILOG_TOP_PARAMS = MAC_UNITS $(MAC_UNITS)
export SDC_FILE = $(PROJECT)/constraints/func.sdc

export WORK_HOME ?= $(BUILD)/synth
export FLOW_VARIANT ?= base

# MEMORIES
# Run-time copies from scripts/setup_memories.sh, with antenna areas in the
# LEF and without the 0.04 ns pin limit in the Liberty.
MEMORY_DIR ?= $(BUILD)/memories
MEMORY_SHAPES = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach shape,$(MEMORY_SHAPES),$(MEMORY_DIR)/$(shape).lef)
export ADDITIONAL_LIBS = $(foreach shape,$(MEMORY_SHAPES),$(MEMORY_DIR)/$(shape)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach shape,$(MEMORY_SHAPES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(shape).gds)

# SYNTHESIS
# The RTL is SystemVerilog, read by slang.
export SYNTH_HDL_FRONTEND = slang

# Modules are kept, so that registers keep their unit's name and equal
# pipeline registers of different lanes are not merged across the die.
export SYNTH_HIERARCHICAL = 1

# The area script maps for delay. Without the kit's adder map and the early
# ABC pass, adders come out as fast prefix structures instead of ripple chains.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Clock gates are instantiated in the RTL (ntx_clock_gate), none are inferred.
