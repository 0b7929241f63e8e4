include = ["signoff/cluny_ntx.limits.toml", "signoff/cluny_ntx.sources.toml"]
design = "design.json"
# About 66,000 cells and nine macros, flat.
patience = 4

[files]
synth = "build/synth/results/sky130hd/cluny_ntx/base/1_2_yosys.v"
odb = "build/final/final.odb"
gds = "build/final/final.gds"

# MEMORIES
# The layout is made with a copy of the kit's LEF that has antenna gate areas
# on the input pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/memories/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TIMING
[[timing.macro_pin]]
name = ["*/macro/addr0*", "*/macro/addr1*", "*/macro/wmask0*"]
reason = "the SRAM's 0.04 ns transition limit on address and mask pins is met by no cell; the SDC's set_max_transition bounds them instead"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring*ring_request"]
reason = "the ring's request level, synchronized in clk_core by u_registers.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers*core_acknowledge", "u_registers*core_alive"]
reason = "the core's acknowledge and alive levels, synchronized in clk_ring by u_ring.u_acknowledge_sync and u_ring.u_alive_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring*ring_command", "u_ring*ring_address", "u_ring*ring_write_data"]
reason = "held stable while the request is high; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers*core_status", "u_registers*core_read_data"]
reason = "the answer is held stable while the acknowledge is high; the ring reads it only after its synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-flop synchronizer in their own domain"

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; scan_out is tied low in the RTL"

# POWER
# The feed points at the west and east ends of the met5 straps are written
# from the power grid by scripts/power_sources.tcl.

# OWN CHECKS
# Each of the project's own checks is shown failing on a damaged copy.
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/faults/break_scan_chain.py build/final/final.v"
command = "make scan-check NETLIST=build/final/final.v"
says = "SCAN CHECK FAIL"
needs = ["build/final/final.v"]

[[fault]]
name = "unknown_ring_valid"
patch = "tests/faults/ring_valid_unknown.patch"
command = "make four-state"
says = "FOUR STATE CHECK FAIL"

[[fault]]
name = "turned_macro"
build = "DATABASE=build/final/final.odb openroad -no_splash -exit tests/faults/turn_macro.tcl"
command = "make floorplan-check-final"
says = "delay_bank is MX, not R0"
needs = ["build/final/final.odb"]

[[fault]]
name = "macro_512"
build = "sed -i 's/sky130_sram_1kbyte_1rw1r_32x256_8 /sky130_sram_2kbyte_1rw1r_32x512_8 /' build/synth/results/sky130hd/cluny_ntx/base/1_2_yosys.v"
command = "scripts/check_no_512.sh build/synth/results/sky130hd/cluny_ntx/base/1_2_yosys.v"
says = "instance(s) of a 512x32 macro"
needs = ["build/synth/results/sky130hd/cluny_ntx/base/1_2_yosys.v"]

[[fault]]
name = "weak_clock_buffer"
build = "DATABASE=build/final/final.odb openroad -no_splash -exit tests/faults/weak_clock_buffer.tcl"
command = "make clock-slew"
says = "CLOCK SLEW CHECK FAIL"
needs = ["build/final/final.odb", "build/views/cluny_ntx_slow.spef", "build/views/cluny_ntx_typ.spef", "build/views/cluny_ntx_fast.spef"]

[[fault]]
name = "slow_sram_clock"
build = "DATABASE=build/final/final.odb openroad -no_splash -exit tests/faults/slow_sram_clock.tcl"
command = "make clock-skew"
says = "at slow u_carrier/u_delay/delay_bank/macro/clk0 +"
needs = ["build/final/final.odb", "build/views/cluny_ntx_slow.spef", "build/views/cluny_ntx_typ.spef", "build/views/cluny_ntx_fast.spef"]

[[fault]]
name = "slow_sram_read"
build = "DATABASE=build/final/final.odb openroad -no_splash -exit tests/faults/slow_read_port.tcl"
command = "make sram-read-budget"
says = "func u_carrier/u_delay/delay_bank/macro/dout1 misses the 3.3 ns read budget"
needs = ["build/final/final.odb", "build/views/cluny_ntx_slow.spef"]

[[fault]]
name = "pin_on_wrong_edge"
build = "sed -i -e '/^ifft_carrier_valid /{h;d}' -e '/^#E/G' build/views/cluny_ntx.pins"
command = "make pin-order-check"
says = "ifft_carrier_valid is listed on E"
needs = ["build/final/final.odb", "build/views/cluny_ntx.pins"]

[[fault]]
name = "moved_pin"
build = "DATABASE=build/final/final.odb openroad -no_splash -exit tests/faults/move_pin.tcl"
command = "make pin-order-check"
says = "afe_data[0] is at met3 2824.980 986.670"
needs = ["build/final/final.odb", "build/views/cluny_ntx.pins"]

[[fault]]
name = "edited_release_rtl"
patch = "tests/faults/release_rtl_line.patch"
command = "make netlist-check"
says = "NETLIST CHECK FAIL"

[[fault]]
name = "lef_without_antenna"
build = "sed -i '/ANTENNAGATEAREA/d' build/views/cluny_ntx.lef"
command = "make views-check"
says = "has no ANTENNAGATEAREA"
needs = ["build/final/final.odb", "build/views/cluny_ntx.lef", "build/views/cluny_ntx_slow.lib", "build/views/cluny_ntx_typ.lib", "build/views/cluny_ntx_fast.lib"]
