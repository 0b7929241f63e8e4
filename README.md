# cluny-ntx

cluny-ntx is the transmit notching and windowing block of a sky130 powerline
modem. It masks and scales the mapped carriers, inserts two cancellation
carriers at the edges of each notch, hands the carriers to the IFFT, and
windows and overlap-adds the returned symbol for the AFE. It is one flat
sky130hd block at 80 MHz with nine 256x32 SRAM macros, written in
SystemVerilog and laid out with OpenROAD.

![routed layout](doc/layout.png)

The routed layout of run r12 on the 45% outline (met2 red, met3 green, met4
brown, met5 straps and cell outlines as frames; met1 left out), drawn from the
GDS of run r12s by `make picture`. The placed floorplan is in
doc/floorplan.png.

## Targets and results

The block is **not signed off**. The latest sign-off run, r12s, judged r12's
routed database without the ECO stage, because that stage did not finish
(runs/r11-closure-on-the-45-percent-outline.rst). It ended SIGNOFF FAIL with
25 checks passed. Antenna (6 nets) and electrical (236 slew pins) fail on the
layout. Clocks, rtl and the capacitance row of electrical failed only because
their rows in signoff/pending no longer had anything to match, and those rows
are now removed. Faults failed because the own clock skew check, which one
fault needs to pass on a clean copy, misses its target. Figures are recorded
in runs/signoff.csv. The layout was made by the flow at commit c7cb240
(synthesis to placement at 36be51c), and the timing figures rest on the SRAM's
typical-only Liberty with a 10% derate, so they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup | 12.5 ns at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +0.103 ns WNS, 0 TNS (func, ss) | r12s, c7cb240 |
| hold | 50 ps uncertainty, every corner | +0.042 ns at ff | r12s, c7cb240 |
| port skew | port registers near the mean arrival: 0.5 ns on clk_core, 1.5 ns on clk_ring | 0.199 ns on clk_core, 0.180 ns on clk_ring (ss) | r12s, c7cb240 |
| clock slew | 150 ps at tt on register clock pins | 86.5 ps, 0 of 7,391 pins over | r12s, c7cb240 |
| clock skew (own check) | 0.5 ns at ss over registers and SRAM clock pins (specification, Clocking) | 0.592 ns at ss, 0.323 at tt, 0.222 at ff; missed at ss | r12s, c7cb240 (make clock-skew) |
| slew and capacitance | Liberty's and the SDC's 0.75 ns | 236 pins over at ss, worst 1.081 ns (pending); capacitance met | r12s, c7cb240 |
| antenna | the kit's rules | 6 nets into SRAM address pins over (pending) | r12s, c7cb240 |
| carriers a cycle | at least 1.999 | 2.0000 | bench workload, r12s, c7cb240 |
| samples a cycle | at least 3.998 | 4.0000 | bench workload, r12s, c7cb240 |
| carrier latency | D + at most 8 cycles | D + 7 | bench workload, r12s, c7cb240 |
| sample latency | at most 7 cycles | 7 | bench workload, r12s, c7cb240 |
| outline | 45% utilization, die 5,270,000 to 5,385,000 um2, width over height 1.49 to 1.51 | die 2,825.8 x 1,885.0 um (5.327 mm2), 1.499; 45.3% by scripts/check_floorplan.tcl | r12s, c7cb240 |
| size | at most the planned 74,000 synthesized cells | 59,735 synthesized; 57,357 without buffers and ties | r12s, c7cb240 |
| memories | 256x32 macros only | nine 256x32, no 512x32 instance (scripts/check_no_512.sh) | r12s, c7cb240 |
| coverage | 90% lines and branches | 99.68% lines, 98.78% branches | r12s, c7cb240 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | r12s, c7cb240 |
| signal layers | met1 to met4 | met1 to met4, no routing violation | r12s, c7cb240 |
| DRC and LVS | the kit's deck, ports on their nets | 0 violations; LVS passed | r12s, c7cb240 |
| RTL against the netlist | proof, random cycles where incomplete | passed; 23 of 22,786 points rest on random cycles | r12s, c7cb240 |
| scan | eight chains, every flop | 7 x 993 on clk_core, 440 on clk_ring; shift check passed on the final netlist | r12s, c7cb240 (make scan-check) |
| reset | no control output unknown after reset | four-state check passed | r12s, c7cb240 (make four-state) |
| clock-tree slew (own check) | the SDC's 0.75 ns at every clock-tree pin, each corner and mode | worst 0.577 ns at ss, 11,988 pins; passed | r12s, c7cb240 (make clock-slew) |
| hand-off views (own checks) | pins, supplies, obstructions, arcs; pin order as planned | passed | r12s, c7cb240 (make views-check, make pin-order-check) |
| static IR drop | at most 3% per rail | 0.35% (6.3 mV) on VDD at 109.3 mW | r12s, c7cb240 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: antenna, electrical, faults; see above | r12s, c7cb240 |

## Status

Closed on the 45% outline: the outline itself (die area and aspect goals
passed), routing, setup and hold in both modes at every corner, port skew,
clock slew at tt (86.5 ps against 150), DRC, LVS, IR drop, power, gate
simulation, equivalence and the RTL comparison with random starts. The last
came from an RTL change after freeze: below five MAC units the four
coefficient banks' table address registers held one value, the flattened
netlist merged them, and from a random start the RTL could hold a state that
the netlist could not (runs/r11-closure-on-the-45-percent-outline.rst).

Open:

* Electrical: 236 slew pins at ss on long nets into SRAM address and data
  pins and their antenna diodes. Global routing repairs slew and capacitance
  with a 25% margin, but its estimate came out short of the routed wire on
  these nets. The ECO stage, which repairs them on extracted parasitics, did
  not finish (next item).
* Antenna: 6 nets into SRAM address pins, which the route stage's three diode
  rounds left.
* ECO stage: both closure runs stopped in the first round on DRT-1231 at a
  reset pin whose net the repair had freed. The stage now frees the nets
  around such a pin and routes again, but the router then lays the whole design
  afresh and stalled at 424 violations in r12 (runs/r11).
* Clock skew: 0.592 ns at ss against the specification's 0.5 ns. The tree
  (flow/cts.tcl, flow/clock_branches.tcl) spreads 0.346 ns on placement
  parasitics and the routed wires add the rest. The fault slow_sram_clock,
  whose command is the skew check, fails in signoff until the check passes.
* The release (hand-off views from a signed-off database) has not been made.

The RTL is frozen as of run r08, and it changed once since, for the reason
above (commit dea1c1a).

Two mutants survive the bench, and a search found no test through the ports
that can catch either. The engine's idle term '!(|slot_valid)' stuck at 1 is
implied by the started and MAC-busy terms in every state reachable after
reset (a k-induction proof at MAC_UNITS 2 to 6 in a scratch copy, not kept in
the repository), and STATUS.idle also waits for the window path, which the
engine always finishes first. The MAC clock gate's test enable stuck at 1
clocks the MAC registers on every edge in functional mode, but each register
there either has its own enable or is read only in cycles that its valid bit
marks, so only clock power changes. A lockstep simulation against a second
engine with the enable tied high found no difference at any engine output
that reaches a port.

The SDC sets no limit on clock paths of its own, only the design-wide 0.75 ns,
which scripts/clock_slew_check.sh reads at every clock-tree pin, each corner
and each mode (`make clock-slew`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | generated test cases (inputs and expected outputs) |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | memory set-up, the project's own checks (512x32, floorplan, scan shift, four-state, clock slew, clock skew, views, pin order), scripts that finish the views, bench builds, pictures |
| tests/faults/ | deliberate faults that show each own check failing, run by signoff's faults check |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Python 3 and the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under build/ |
| `make cts`, `make route` | clock tree, global and detailed routing with antenna repair |
| `make eco`, `make final` | two ECO rounds on extracted parasitics, then fill, final database, netlist and GDS |
| `make views` | the hand-off views under build/views (doc/integration.rst lists them) |
| `make signoff` | the whole flow, the views, the project's own checks on the final layout, then every signoff check (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make floorplan-check-final` | outline, utilization, macros, pins, layers and scan chains of the final database |
| `make clock-slew` | slew at every clock-tree pin, each corner and mode, against the SDC's limit |
| `make clock-skew` | spread of clk_core arrivals over registers and SRAM clock pins at ss, tt and ff, against the specification's 0.5 ns, and each SRAM pin against its launch and capture registers |
| `make views-check`, `make pin-order-check` | the hand-off views against the final database, and the pin order against the floorplan's pin plan |
| `make picture` | doc/floorplan.png from the placed database and doc/layout.png from the GDS |
| `make scan-check NETLIST=...` | shifts a pattern through every scan chain of a netlist or database |
| `make four-state` | four-state simulation of the RTL: no control output unknown after reset |
| `make bench-units` | the bench at MAC_UNITS 3, 4, 5 and 6 |
| `make cases` | regenerates tests/cases/ from the model |
| `make model-test` | the model's own checks |

build/ should be a link to a folder outside the checkout.
