# cluny-ntx

cluny-ntx is the transmit notching and windowing block of a sky130 powerline
modem. It masks and scales the mapped carriers, inserts two cancellation
carriers at the edges of each notch, hands the carriers to the IFFT, and
windows and overlap-adds the returned symbol for the AFE. It is one flat
sky130hd block at 80 MHz with nine 256x32 SRAM macros, written in
SystemVerilog and laid out with OpenROAD.

![placed floorplan](doc/floorplan.png)

The placed floorplan of run r07 (commit dda3f56) (macros blue, flops red, logic green, soft
blockages hatched, pins magenta), drawn by `make picture`.

## Targets and results

Placed figures are before the clock tree, with estimated parasitics and ideal
clocks; clock-tree figures use estimated parasitics. Global routing still
overflows, so nothing is routed and the design is **not signed off**.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup | 12.5 ns at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +1.161 ns WNS, 0 TNS, placed; +0.779 ns after the clock tree (r06, 02a6577) | r07, dda3f56 |
| hold | 50 ps uncertainty, ss and ff | +0.089 ns at ff, placed; +0.049 ns after the clock tree (r06) | r07, dda3f56 |
| carriers a cycle | at least 1.999 | 2.0000 | bench workload, 1db76d5 |
| samples a cycle | at least 3.998 | 4.0000 | bench workload, 1db76d5 |
| carrier latency | D + at most 8 cycles | D + 7 | bench workload, 1db76d5 |
| sample latency | at most 7 cycles | 7 | bench workload, 1db76d5 |
| outline | 3:2, long side north, 45% utilization | die 2,789.4 x 1,860.5 um, 45.3% placed (before the tree) | r07, dda3f56 |
| size | about 37,000 cells, MAC_UNITS nearest it | 59,826 cells at MAC_UNITS = 2 (nearest of 2 to 6) | r01, c2cd73c |
| memories | 256x32 macros only | nine 256x32, no 512x32 instance (scripts/check_no_512.sh) | r07, dda3f56 |
| coverage | 90% lines and branches | 99.7% lines, 98.8% branches | signoff coverage, 1db76d5 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | signoff mutants, 1db76d5 |
| signal layers | met1 to met4 | global routing overflows at the macro top edges (102) | r06, 02a6577 |
| scan | eight chains, every flop | 7 x 996 or 997 on clk_core, 440 on clk_ring, shift check passed | r07, dda3f56 |
| reset | no control output unknown after reset | four-state check passed | scripts/four_state_check.sh, dd2ebec |
| static IR drop | at most 3% per rail | not run | - |
| sign-off | SIGNOFF PASS | early run PARTIAL, nothing failed; full run not yet possible | r07, dda3f56 |

## Status

The RTL, the reference model, the testbench and the flow through placement
are complete at full size. The bench passes every run at MAC_UNITS 2 to 6,
and signoff's lock, design, bench, coverage and mutant checks pass. The clock
tree meets timing with estimated parasitics, but its register arrivals spread
over 1.24 ns at the slow corner and the outer SRAM clock pins arrive late,
which breaks sign-off's port-skew bound. Global routing overflows along the
macros' top edges (runs/r06), so detailed routing, GDS, the hand-off views and
the full sign-off run are still open.

Three mutants survive the bench and are listed as weaknesses: the engine's
idle term and the mask stage's idle term, and a clock gate's test enable stuck
at 1. By our reading of the RTL, the first two only shorten the few cycles in
which STATUS.idle reads 0 after a frame, which a ring read does not resolve,
and the third changes power only; no test reaches them yet. The locked planned size
(cells = 74000) is twice the specification's estimate; it stands in
signoff/pending.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | generated test cases (inputs and expected outputs) |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | memory set-up, the 512x32 check, the floorplan check, bench builds |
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
| `make cts`, `make route`, `make final` | clock tree, routing, fill, final database, netlist and GDS |
| `make scan-check NETLIST=...` | shifts a pattern through every scan chain of a netlist or database |
| `make four-state` | four-state simulation of the RTL: no control output unknown after reset |
| `make bench-units` | the bench at MAC_UNITS 3, 4, 5 and 6 |
| `make cases` | regenerates tests/cases/ from the model |
| `make model-test` | the model's own checks |

build/ should be a link to a folder outside the checkout.
