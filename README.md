# cluny-ntx

cluny-ntx is the transmit notching and windowing block of a sky130 powerline
modem. It masks and scales the mapped carriers, inserts two cancellation
carriers at the edges of each notch, hands the carriers to the IFFT, and
windows and overlap-adds the returned symbol for the AFE. It is one flat
sky130hd block at 80 MHz with nine 256x32 SRAM macros, written in
SystemVerilog and laid out with OpenROAD.

![routed layout](doc/layout.png)

Release 1.0 on the 45% outline (run r17): met2 red, met3 green, met4 brown,
met5 straps and cell outlines as frames, met1 left out. `make picture` drew it
from r16's GDS, and drawn from r17's GDS it is byte-identical. Release 1.2
keeps its outline, macro places and pins.

## Targets and results

Releases 1.0 and 1.1 are signed off, and release 1.2 is laid out but not yet
signed off. The figures are release 1.0's, from run r17 (`make signoff` in a
fresh clone at 70e6622 with an empty build folder), and are recorded in
runs/signoff.csv. Timing rests on the SRAM's typical-only Liberty with a 10%
derate, so the timing figures are estimates. That view's delay and constraint
tables also end at 0.04 ns input slew, while the SDC allows 0.75 ns at the
macro pins, so every macro arc is read outside its tables.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup | 12.5 ns at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +0.115 ns WNS, 0 TNS (func and shift, ss) | r17, 70e6622 |
| hold | 50 ps uncertainty, every corner | +0.023 ns at ff | r17, 70e6622 |
| port skew | port registers near the mean arrival: 0.5 ns on clk_core, 1.5 ns on clk_ring | 0.172 ns on clk_core, 0.187 ns on clk_ring (ss) | r17, 70e6622 |
| clock slew | 150 ps at tt on register clock pins | 87.3 ps, 0 of 7,391 pins over | r17, 70e6622 |
| clock skew (own check) | 0.5 ns at ss over registers and SRAM clock pins (specification, Clocking) | 0.377 ns at ss, 0.251 at tt, 0.180 at ff | r17, 70e6622 (make clock-skew) |
| slew and capacitance | Liberty's and the SDC's 0.75 ns | met at every corner and mode | r17, 70e6622 |
| antenna | the kit's rules | 0 nets over | r17, 70e6622 |
| carriers a cycle | at least 1.999 | 2.0000 | bench workload, r17, 70e6622 |
| samples a cycle | at least 3.998 | 4.0000 | bench workload, r17, 70e6622 |
| carrier latency | D + at most 8 cycles | D + 7 | bench workload, r17, 70e6622 |
| sample latency | at most 7 cycles | 7 | bench workload, r17, 70e6622 |
| outline | 45% utilization, die 5,270,000 to 5,385,000 um2, width over height 1.49 to 1.51 | die 2,825.8 x 1,885.0 um (5.327 mm2), 1.499; 45.4% by scripts/check_floorplan.tcl | r17, 70e6622 |
| size | at most the planned 74,000 synthesized cells | 59,735 synthesized; 57,357 without buffers and ties | r17, 70e6622 |
| memories | 256x32 macros only | nine 256x32, no 512x32 instance (scripts/check_no_512.sh) | r17, 70e6622 |
| coverage | 90% lines and branches | 99.68% lines, 98.78% branches | r17, 70e6622 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | r17, 70e6622 |
| signal layers | met1 to met4 | met1 to met4, no routing violation | r17, 70e6622 |
| DRC and LVS | the kit's deck, ports on their nets | 0 violations; LVS passed | r17, 70e6622 |
| RTL against the netlist | proof, random cycles where incomplete | passed; 23 of 7,400 registers' next states rest on random cycles (0 differences in 64 runs of 20,000 cycles) | r17, 70e6622 |
| scan | eight chains, every flop | 7 x 993 on clk_core, 440 on clk_ring; shift check passed on the final netlist | r17, 70e6622 (make scan-check) |
| reset | no control output unknown after reset | four-state check passed | r17, 70e6622 (make four-state) |
| clock-tree slew (own check) | the SDC's 0.75 ns at every clock-tree pin, each corner and mode | worst 0.460 ns at ss, 13,911 pins; passed | r17, 70e6622 (make clock-slew) |
| hand-off views (own checks) | pins, supplies, obstructions, arcs; pin order as planned | passed | r17, 70e6622 (make views-check, make pin-order-check) |
| static IR drop | at most 3% per rail | 0.35% (6.3 mV) on VDD, 0.32% on VSS at 110.9 mW | r17, 70e6622 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r17, 70e6622 |
| release | the release bars, nothing open | SIGNOFF PASS with the release bars, 31 checks, nothing open | r17 release run, bc29139 |

The specification's read budget of 3.3 ns from the falling edge of a macro
clock (section Clocking) is held by `make sram-read-budget`, which release
1.0's sign-off did not have. Release 1.2's figures so far are in the
section below and in run r33's record.

## Releases

| release | revision | configuration | commit | verdict | run | release run |
|---|---|---|---|---|---|---|
| 1.0 | 0x01 | signoff/cluny_ntx.toml at 9ee39e9 | 70e6622 | SIGNOFF PASS, 29 checks, none failed or pending | r17 | bc29139, SIGNOFF PASS, 31 checks, nothing open |
| 1.1 | 0x02 | signoff/cluny_ntx_rev2.toml | 9659bc3 | SIGNOFF PASS, 30 checks, none failed or pending | r22 | faa2700, SIGNOFF PASS, 32 checks, nothing open |
| 1.2 | 0x02 | signoff/cluny_ntx.toml | 243194e (flow) | not yet signed off: run r33's layout stopped at the ECO stage's check (23 pins 0.01 to 0.03 ns over the slew limit) | r33 | - |
| 2.0 (low-power) | 0x02 | signoff/cluny_ntx_lp.toml | ad97b83 (attempt 2) | SIGNOFF FAIL, 29 passed; failed: frozen (south pins moved), faults; 83.1 mW at tt against the goal of 90 | r29 | - |

Release 1.2 is revision 0x02 with two mends, laid out afresh by release 1.0's
flow on release 1.0's outline, macro places and pin shapes, so its LEF drops
into a chip planned with 1.0 or 1.1:

* STATUS no longer reads idle in the cycle after the IFFT takes a frame's
  last carrier beat, when a configuration access was answered OK with the
  frame still in the IFFT (bench run `last_beat`).
* The ring node no longer performs a packet whose last flit arrives while
  rst_ring_n is low (bench run `resets`). Its request rises one ring cycle
  after the packet is accepted, so the handshake is one ring cycle longer
  (the cluny-ntx interface, section "Where requests meet").

Release 1.2 also holds every SRAM read port to the specification's 3.3 ns
read budget (`make sram-read-budget`), which made the two mask banks'
read-back capture one register per bank. Revision 0x02 first came as
release 1.1, a functional ECO on release 1.0's database. That ECO (eco/),
release 1.0's and 1.1's sign-off and release 2.0's low-power copy (lp/)
build and run at commit 9ee39e9, where rtl/ is release 1.0's. A release run
judges its run's results with `--release` from the release commit, which
differs only in documents and run records, and also compares the locked
limits and the recorded figures.

## Closed and open

Closed: releases 1.0 and 1.1 (at 9ee39e9). Nothing is pending for them.
Release 1.2 is open: it is laid out by run r33 (flow at 243194e) and not yet
signed off. Release 2.0 is open and not signed off (run r29, at 9ee39e9).

Release 1.2:
* `make signoff` and the release run of release 1.2 have not run. Run r33's
  layout routed cleanly. Its first ECO round failed its placement check
  (DPL-0033) on an antenna diode inside a tie cell's padding, which the ECO
  now places again (51fa9b2). Restarted, both rounds passed, and the ECO
  stage's extraction check then stopped on 23 scan-enable pins of the mask
  read-back capture registers, 0.01 to 0.03 ns over the 0.75 ns slew limit
  at ss (setup +0.287 ns, hold +0.020 ns; r33, flow at 51fa9b2). Its route
  stage's extraction check read +0.285 ns setup at ss and +0.021 ns hold at
  ff, and detailed routing and antenna repair ended with 0 violations (r33,
  243194e).
* The read budget is not yet measured on a final layout. On r33's routed
  database (243194e) every read port meets it, the worst by +0.324 ns
  (delay_bank dout1), and the mask banks' read-back ports, which missed it by 0.934 and
  1.456 ns on release 1.2's first placement (r33, 1416ea0), keep 1.761 and 1.857
  ns since each has its own capture register (10b8c74).
* CI took 1,745 s on a clean clone of 243194e beside r33's layout (r34),
  over the requirements' aim of 20 minutes.
* INFO[15:8] still reads 0x02, so software cannot tell release 1.2 from
  1.1. The two differ in the timing of the ring handshake and in STATUS
  during one cycle.
* The test cases still set RAMP_STEP by rounding (model/ntx_model.py), where
  the specification now gives floor(65536 / (4R)). No case uses a roll-off
  whose rounded step wraps the ramp's phase.
* A STATUS read one clk_core edge after the mapper's first beat is taken
  while enabled reads idle 1. The specification's exception for the held
  first beat of a next frame covers it, and configuration is refused while
  enabled.

Release 1.0 and 1.1 (at 9ee39e9):
* Hold at ff is +0.023 ns in 1.0 (r17, 70e6622), on a scan data input.
* flow/eco.tcl stops on DRT-1231 whenever it must reroute there, and the
  revision 0x02 ECO reroutes those nets itself. repair_antennas crashes
  (signal 11) on the ECO's database, so the ECO places its own diodes.
* 23 of 7,400 registers' next states (constant-fed tag and status bits) are
  compared on random cycles only (r17, 70e6622).

Release 2.0 (run r29, at 9ee39e9): not signed off. Its sign-off passed 29
checks (83.1 mW at tt against the goal of 90, setup +0.110 ns, hold +0.031
ns, IR drop 0.25%) and failed frozen, because place_pins moved the 48
south-edge pins, and two faults. 39 port arcs at ss differ from release
1.0's by more than 0.3 ns, `make clock-skew` stops on SRAM pins behind clock
gates, and the shorter clock tree of the plan is not built. It does not carry
release 1.2's mends.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| tests/ | generated test cases in cases/ (inputs and expected outputs), and in faults/ deliberate faults that show each own check failing, run by signoff's faults check |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis settings, the OpenROAD stages, the released pin shapes and the released netlist's sum |
| scripts/ | memory set-up, the project's own checks (512x32, floorplan, scan shift, four-state, clock slew, clock skew, SRAM read budget, views, pin order, released netlist), scripts that finish the views, bench builds, pictures |
| eco/ | the revision 0x02 ECO of release 1.1, run at 9ee39e9 |
| lp/ | release 2.0's low-power copy, run at 9ee39e9 |
| formal/ | the proof and lockstep simulation behind the surviving mutants |
| signoff/ | sign-off configurations of each release, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Icarus Verilog, SymbiYosys with Z3 (for `make mutant-proofs`), Python 3 and
the sky130A PDK with its SRAM macros in `$PDK_ROOT`. build/ should be a link
to a folder outside the checkout.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants (`signoff-ci`), the released-netlist check (`netlist-check`), and the flow through placement with the early sign-off (`early`) and the floorplan check (`floorplan-check`) on the placed database |
| `make memories`, `make synth`, `make floorplan`, `make place` | the memory list from the installed kit without 512x32, then the flow stages, each saving a database under build/ (`make` alone stops after placement) |
| `make cts`, `make route`, `make eco`, `make final`, `make views` | clock tree, global and detailed routing with antenna repair, two ECO rounds on extracted parasitics, then fill, final database, netlist and GDS, and the hand-off views under build/views (listed in the integration notes) |
| `make signoff` | release 1.2: the whole flow, the views, the released-netlist check, the project's own checks on the final layout, then every signoff check (`SIGNOFF_ARGS=--record` renews runs/signoff.csv); r33 ran it at `THREADS=7` |
| `make floorplan-check-final`, `make clock-slew`, `make clock-skew`, `make sram-read-budget` | own checks of the final database: outline, utilization, macros, pins, layers and scan chains, the slew at every clock-tree pin in each corner and mode against the SDC's limit, the spread of clk_core arrivals over registers and SRAM clock pins at ss, tt and ff against the specification's 0.5 ns, and each SRAM read port's slack with a 3.3 ns read at ss in both modes |
| `make views-check`, `make pin-order-check`, `make scan-check NETLIST=...`, `make four-state` | the hand-off views against the final database, the pin order against the pin plan and every pin against release 1.0's shape, a pattern shifted through every scan chain of a netlist or database, and the four-state simulation of the RTL (no control output unknown after reset) |
| `make netlist-check` | the synthesized netlist against release 1.2's (flow/release_netlists.txt), byte for byte once a copy's build path is cut out of the source attributes |
| `make picture`, `make sources` | doc/floorplan.png and doc/layout.png, and the power grid's feed points in signoff/cluny_ntx.sources.toml |
| `make cases`, `make model-test`, `make bench-units`, `make mutant-proofs` | tests/cases/ regenerated from the model, the model's own checks, the bench at MAC_UNITS 3, 4, 5 and 6, and the k-induction proof and lockstep simulation behind the two surviving mutants (outside CI) |
