# cluny-ntx

cluny-ntx is the transmit notching and windowing block of a sky130 powerline
modem. It masks and scales the mapped carriers, inserts two cancellation
carriers at the edges of each notch, hands the carriers to the IFFT, and
windows and overlap-adds the returned symbol for the AFE. It is one flat
sky130hd block at 80 MHz with nine 256x32 SRAM macros, written in
SystemVerilog and laid out with OpenROAD.

![routed layout](doc/layout.png)

The routed layout of run r08 (met2 red, met3 green, met4 brown, met5 straps
and cell outlines as frames; met1 left out), drawn from the GDS by
`make picture`. The placed floorplan of the same run is in doc/floorplan.png.

## Targets and results

Figures are from the sign-off run r08b (commit 6da137e, recorded in
runs/signoff.csv) on the final layout of run r08 (flow at commits 42a0feb and
b398c2f), with parasitics extracted by signoff, both modes, at ss, tt and ff. The design is **not signed off**: the run ends
SIGNOFF OPEN, with the misses below in signoff/pending.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup | 12.5 ns at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +0.209 ns WNS, 0 TNS (func, ss) | r08b, 6da137e |
| hold | 50 ps uncertainty, every corner | +0.034 ns at ff | r08b, 6da137e |
| port skew | port registers near the mean arrival: 0.5 ns on clk_core, 1.5 ns on clk_ring | 0.334 ns on clk_core, 0.479 ns on clk_ring (ss) | r08b, 6da137e |
| clock slew | 150 ps at tt on register clock pins | 365 ps, 7 of 7,415 pins over (pending) | r08b, 6da137e |
| slew and capacitance | Liberty's and the SDC's 0.75 ns | 39 pins over at ss, worst 2.55 ns; 3 over capacitance (pending) | r08b, 6da137e |
| carriers a cycle | at least 1.999 | 2.0000 | bench workload, r08b, 6da137e |
| samples a cycle | at least 3.998 | 4.0000 | bench workload, r08b, 6da137e |
| carrier latency | D + at most 8 cycles | D + 7 | bench workload, r08b, 6da137e |
| sample latency | at most 7 cycles | 7 | bench workload, r08b, 6da137e |
| outline | 3:2, long side north, 45% utilization | die 2,789.4 x 1,860.5 um, core 2,769.2 x 1,838.7 um; 46.2% of the core in the final layout (scripts/check_floorplan.tcl) | r08, layout 42a0feb, measured at 6da137e |
| size | about 37,000 cells, MAC_UNITS nearest it | 59,819 synthesized cells at MAC_UNITS = 2 (nearest of 2 to 6); 71,120 placed with scan, taps, tree and repair | r08b, 6da137e |
| memories | 256x32 macros only | nine 256x32, no 512x32 instance (scripts/check_no_512.sh) | r08, 42a0feb |
| coverage | 90% lines and branches | 99.68% lines, 98.78% branches | r08b, 6da137e |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | r08b, 6da137e |
| signal layers | met1 to met4 | met1 to met4, no routing violation, no antenna violation | r08b, 6da137e |
| DRC and LVS | the kit's deck, ports on their nets | 0 violations; LVS passed | r08b, 6da137e |
| scan | eight chains, every flop | 7 x 996 or 997 on clk_core, 440 on clk_ring; shift check passed on the final netlist | r08, 6da137e (make scan-check) |
| reset | no control output unknown after reset | four-state check passed | r08, 6da137e (make four-state) |
| clock-tree slew (own check) | the SDC's 0.75 ns at every clock-tree pin, each corner and mode | worst 0.601 ns at ss (mask_bank1 clk0), 9,479 pins read; passed | r08, 6da137e (make clock-slew) |
| static IR drop | at most 3% per rail | 0.35% (6.2 mV) at 107 mW | r08b, 6da137e |
| RTL against the netlist | proof, random cycles where incomplete | 24 points differ in cycle 0 of random starts (pending) | r08b, 6da137e |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: electrical, clocks and rtl stand in signoff/pending | r08b, 6da137e |

## Status

The first full pass is complete: the block is routed at full size, the GDS,
netlist, SPEF and Liberty per corner, LEF abstract, SDC and pin order are
built by `make views`, and signoff ran every check on the final layout. Timing
meets in both modes at every corner, DRC, LVS, antenna, IR drop, power, gate
simulation and equivalence pass, and the port registers lie within the port
skew bound.

Closed: routing (no overflow, no violation, no antenna net), timing in both
modes at every corner, port skew, DRC, LVS, IR drop, scan, reset, coverage,
mutants, the hand-off views and the own checks. Open: electrical, clock slew
at the typical corner and the rtl random comparison (below), the 45%
utilization correction, and the locked size row.

Three checks fail and stand in signoff/pending with their figures and causes
(runs/r08): slew and capacitance on nets that the second ECO round rerouted,
clock slew over 150 ps on seven far registers, and a cycle-0 difference
between the RTL and the netlist in random starts whose cause is not found.
Three further ECO rounds that aimed at the first two raised other misses and
were not kept; the record says why and where the fixes belong.

The final layout fills 46.2% of its core, by scripts/check_floorplan.tcl
(cells, taps and macros over the core; fill left out). Its standard cells take
636,000 um2, 1.44 times the synthesized 441,124 um2 against the 1.3 that the
floorplan assumed, so 45% would need a die of 2,826.7 x 1,885.0 um instead
of 2,789.4 x 1,860.5 um. The allowance is corrected with the next placement
(design review R9), since changing it now would move every macro of r08.

The RTL is frozen as of run r08 (unchanged since commit dd2ebec). From here
on an RTL change needs a reason from a report, a review or a failing test,
given in its commit.

Two mutants survive the bench and are listed as weaknesses: the engine's idle
term, which changes idle in no cycle of any run, and the MAC clock gate's test
enable stuck at 1, which changes power only. The locked planned size
(cells = 74000) is twice the specification's estimate; it stands in
signoff/pending.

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
| scripts/ | memory set-up and the project's own checks (512x32, floorplan, scan shift, four-state, clock slew), bench builds, pictures |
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
| `make signoff` | the whole flow, the views, the project's own checks on the final layout, then every signoff check |
| `make floorplan-check-final` | outline, utilization, macros, pins, layers and scan chains of the final database |
| `make clock-slew` | slew at every clock-tree pin, each corner and mode, against the SDC's limit |
| `make picture` | doc/floorplan.png from the placed database and doc/layout.png from the GDS |
| `make scan-check NETLIST=...` | shifts a pattern through every scan chain of a netlist or database |
| `make four-state` | four-state simulation of the RTL: no control output unknown after reset |
| `make bench-units` | the bench at MAC_UNITS 3, 4, 5 and 6 |
| `make cases` | regenerates tests/cases/ from the model |
| `make model-test` | the model's own checks |

build/ should be a link to a folder outside the checkout.
