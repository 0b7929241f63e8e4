include = ["signoff/cluny_ntx.limits.toml", "signoff/cluny_ntx.sources.toml"]
name = "cluny_ntx_rev2"
# Revision 0x02 (release 1.1): the patched copy of the sources, and the
# functional ECO on release 1.0's final database (eco/eco.mk).
design = "build/rev2/design.json"
patience = 4

[files]
synth = "build/rev2/synth/results/sky130hd/cluny_ntx/base/1_2_yosys.v"
odb = "build/rev2/final/final.odb"
gds = "build/rev2/final/final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "revision 0x02 changes two constants; the layout of release 1.0 stays as it is apart from the changed cones"
except = [
  "u_ring/_835_",  # drives u_ring/_058_, which has no load left
  "u_ring/_664_",  # drives u_ring/decoded_header\[4\], which has no load left
  "u_ring/_662_",  # drives u_ring/decoded_header\[5\], which has no load left
  "u_ring/_659_",  # drives u_ring/decoded_header\[6\], which has no load left
  "u_ring/place8532",  # drives u_ring/net8532, which has no load left
  "place8546",  # drives net8546, which has no load left
  "place8545",  # drives net8545, which has no load left
  "place8547",  # drives net8547, which has no load left
  "u_ring/_829_",  # drives u_ring/_057_, which has no load left
  "u_ring/_849_",  # drives u_ring/_063_, which has no load left
  "u_ring/_845_",  # drives u_ring/_062_, which has no load left
  "u_ring/_853_",  # drives u_ring/_065_, which has no load left
  "u_ring/_851_",  # drives u_ring/_064_, which has no load left
  "u_ring/_841_",  # drives u_ring/_060_, which has no load left
  "u_ring/_843_",  # drives u_ring/_061_, which has no load left
  "u_ring/_830_",  # drives u_ring/_405_, which has no load left
  "u_ring/_834_",  # drives u_ring/_409_, which has no load left
  "u_ring/_657_",  # drives u_ring/_290_, which has no load left
  "u_ring/_796_",  # drives u_ring/_056_, which has no load left
  "u_ring/_827_",  # drives u_ring/_403_, which has no load left
  "u_ring/_848_",  # drives u_ring/_418_, which has no load left
  "u_ring/_839_",  # drives u_ring/_412_, which has no load left
  "u_ring/_832_",  # drives u_ring/_407_, which has no load left
  "place8544",  # drives net8544, which has no load left
  "u_ring/place8894",  # drives u_ring/net8894, which has no load left
  "u_ring/_462_",  # drives net310, which has no load left
  "u_ring/_655_",  # drives u_ring/_288_, which has no load left
  "u_ring/_451_",  # drives u_ring/_115_, which has no load left
  "u_ring/_654_",  # drives u_ring/_287_, which has no load left
  "u_ring/_450_",  # drives u_ring/_114_, which has no load left
  "u_ring/_653_",  # drives u_ring/_286_, which has no load left
  "u_ring/_449_",  # drives u_ring/_113_, which has no load left
  "u_ring/_649_",  # drives u_ring/_282_, which has no load left
  "u_ring/_652_",  # drives u_ring/_285_, which has no load left
  "u_ring/_448_",  # drives u_ring/_112_, which has no load left
  "u_ring/_651_",  # drives u_ring/_284_, which has no load left
]

# ECO TARGETS
# From the cone comparison (build/rev2/compare/cones.txt) and the ECO stage
# (build/rev2/eco/eco.log), run r22's thirteenth start at a88eb6e.
# No cell of release 1.0 moves.
[[goal]]
figure = "cells_moved"
max = 0

# The cone comparison's patch is 36 gates. The allowance of 24 is for the
# ECO's own buffers: one buf_4 for every eight loads of a new net with more
# than eight (7), and one buf_2 or buf_4 for each release net that gains two
# or more new loads or new loads 100 um from its driver (12). Antenna diodes
# and fill are not counted in this figure.
[[goal]]
figure = "cells_added"
max = 60

# The 36 gates that lose every load to the patch, each listed under
# [frozen] except, and an allowance of 4 for antenna diodes on their nets.
[[goal]]
figure = "cells_removed"
max = 40

# The ECO destroys the wires of 99 nets: those whose pins changed, and those
# that end on a pin at a window edge of the router's first pass (runs r21).
# The allowance of 200 is for nets that the detailed router rips up beside
# them and for the antenna round; the thirteenth start rerouted 229 in all.
[[goal]]
figure = "nets_rerouted"
max = 300

# MEMORIES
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

# OWN CHECKS
# The release's own checks on the ECO's results, each shown failing on a
# damaged copy.
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/faults/break_scan_chain.py build/rev2/final/final.v"
command = "make scan-check BUILD=build/rev2 NETLIST=build/rev2/final/final.v"
says = "SCAN CHECK FAIL"
needs = ["build/rev2/final/final.v"]

[[fault]]
name = "unknown_ring_valid"
patch = "tests/faults/ring_valid_unknown.patch"
command = "make rev2-src && make four-state BUILD=build/rev2 DESIGN=build/rev2/design.json"
says = "FOUR STATE CHECK FAIL"

[[fault]]
name = "turned_macro"
build = "DATABASE=build/rev2/final/final.odb openroad -no_splash -exit tests/faults/turn_macro.tcl"
command = "make floorplan-check-final BUILD=build/rev2"
says = "delay_bank is MX, not R0"
needs = ["build/rev2/final/final.odb"]

[[fault]]
name = "weak_clock_buffer"
build = "DATABASE=build/rev2/final/final.odb openroad -no_splash -exit tests/faults/weak_clock_buffer.tcl"
command = "make clock-slew BUILD=build/rev2"
says = "CLOCK SLEW CHECK FAIL"
needs = ["build/rev2/final/final.odb", "build/rev2/views/cluny_ntx_slow.spef", "build/rev2/views/cluny_ntx_typ.spef", "build/rev2/views/cluny_ntx_fast.spef"]

[[fault]]
name = "slow_sram_clock"
build = "DATABASE=build/rev2/final/final.odb openroad -no_splash -exit tests/faults/slow_sram_clock.tcl"
command = "make clock-skew BUILD=build/rev2"
says = "at slow u_carrier/u_delay/delay_bank/macro/clk0 +"
needs = ["build/rev2/final/final.odb", "build/rev2/views/cluny_ntx_slow.spef", "build/rev2/views/cluny_ntx_typ.spef", "build/rev2/views/cluny_ntx_fast.spef"]

[[fault]]
name = "pin_on_wrong_edge"
build = "sed -i -e '/^ifft_carrier_valid /{h;d}' -e '/^#E/G' build/rev2/views/cluny_ntx.pins"
command = "make pin-order-check BUILD=build/rev2"
says = "ifft_carrier_valid is listed on E"
needs = ["build/rev2/final/final.odb", "build/rev2/views/cluny_ntx.pins"]

[[fault]]
name = "lef_without_antenna"
build = "sed -i '/ANTENNAGATEAREA/d' build/rev2/views/cluny_ntx.lef"
command = "make views-check BUILD=build/rev2"
says = "has no ANTENNAGATEAREA"
needs = ["build/rev2/final/final.odb", "build/rev2/views/cluny_ntx.lef", "build/rev2/views/cluny_ntx_slow.lib", "build/rev2/views/cluny_ntx_typ.lib", "build/rev2/views/cluny_ntx_fast.lib"]

[[fault]]
name = "macro_512"
build = "sed -i 's/sky130_sram_1kbyte_1rw1r_32x256_8 /sky130_sram_2kbyte_1rw1r_32x512_8 /' build/rev2/synth/results/sky130hd/cluny_ntx/base/1_2_yosys.v"
command = "scripts/check_no_512.sh build/rev2/synth/results/sky130hd/cluny_ntx/base/1_2_yosys.v"
says = "instance(s) of a 512x32 macro"
needs = ["build/rev2/synth/results/sky130hd/cluny_ntx/base/1_2_yosys.v"]
