# cluny-ntx

cluny-ntx is the transmit notching and windowing block of a sky130 powerline
modem. It masks and scales the mapped carriers, inserts two cancellation
carriers at the edges of each notch, hands the carriers to the IFFT, and
windows and overlap-adds the returned symbol for the AFE. It is one flat
sky130hd block at 80 MHz with nine 256x32 SRAM macros, written in
SystemVerilog and laid out with OpenROAD.

![placed floorplan](doc/floorplan.png)

The placed floorplan of run r03 (macros blue, flops red, logic green, soft
blockages hatched, pins magenta), drawn by `make picture`.

## Targets and results

Figures from the placed database are before the clock tree and routing, with
estimated parasitics and ideal clocks. Nothing is routed yet, so the design is
**not signed off**.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup | 12.5 ns at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +1.043 ns WNS, 0 TNS, placed | r03, d862ae7 |
| hold | 50 ps uncertainty, ss and ff | +0.065 ns at ff, placed | r03, d862ae7 |
| carriers a cycle | at least 1.999 | 2.0000 | bench workload, e6d9937 |
| samples a cycle | at least 3.998 | 4.0000 | bench workload, e6d9937 |
| carrier latency | D + at most 8 cycles | D + 7 | bench workload, e6d9937 |
| sample latency | at most 7 cycles | 7 | bench workload, e6d9937 |
| outline | 3:2, long side north, 45% utilization | die 2,789.4 x 1,860.5 um, 45.3% placed (before the tree) | r03, d862ae7 |
| size | about 37,000 cells, MAC_UNITS nearest it | 59,826 cells at MAC_UNITS = 2 (nearest of 2 to 6) | r01, c2cd73c |
| memories | 256x32 macros only | nine 256x32, no 512x32 instance (scripts/check_no_512.sh) | r03, d862ae7 |
| coverage | 90% lines and branches | 99.7% lines, 98.8% branches | signoff coverage, e6d9937 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | signoff mutants, e6d9937 |
| signal layers | met1 to met4 | not routed yet | - |
| static IR drop | at most 3% per rail | not run | - |
| sign-off | SIGNOFF PASS | early run PARTIAL, nothing failed; full run not yet possible | r03, d862ae7 |

## Status

The RTL, the reference model, the testbench and the flow through placement
are complete at full size. The bench passes every run at MAC_UNITS 2 to 6,
and signoff's lock, design, bench, coverage and mutant checks pass. The clock
tree, routing, GDS, the hand-off views and the full sign-off run are the next
work, so every check that needs a routed layout is still open.

Three mutants survive the bench and are listed as weaknesses: the engine's
idle term and the mask stage's idle term, and a clock gate's test enable stuck
at 1. By our reading of the RTL, the first two only shorten the few cycles in
which STATUS.idle reads 0 after a frame, which a ring read does not resolve,
and the third changes power only; no test reaches them yet. The locked planned size
(cells = 74000) is twice the requirements' estimate; it stands in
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
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under build/ |
| `make bench-units` | the bench at MAC_UNITS 3, 4, 5 and 6 |
| `make cases` | regenerates tests/cases/ from the model |
| `make model-test` | the model's own checks |

build/ should be a link to a folder outside the checkout.
