# cluny-ntx

cluny-ntx is the transmit notching and windowing block of a sky130 powerline
modem. It masks and scales the mapped carriers, inserts two cancellation
carriers at the edges of each notch, hands the carriers to the IFFT, and
windows and overlap-adds the returned symbol for the AFE. It is one flat
sky130hd block at 80 MHz with nine 256x32 SRAM macros, written in
SystemVerilog and laid out with OpenROAD.

![routed layout](doc/layout.png)

Release 1.2 on release 1.0's 45% outline, macro places and pins (run r33):
met2 red, met3 green, met4 brown, met5 straps and cell outlines as frames,
met1 left out. `make picture` drew it from r33's GDS (flow at de60271).

## Targets and results

Releases 1.0, 1.1 and 1.2 are signed off. The figures are release 1.2's, from
run r33 (`make signoff` at 2a6c106, flow stages at `THREADS=12`), and are
recorded in runs/signoff.csv; release 1.0's are in run r17's record. Timing
rests on the SRAM's typical-only Liberty with a 10% derate, so the timing
figures are estimates. That view's delay and constraint tables also end at
0.04 ns input slew, while the SDC allows 0.75 ns at the macro pins, so every
macro arc is read outside its tables.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup | 12.5 ns at ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty | +0.289 ns WNS, 0 TNS (func and shift, ss) | r33, 2a6c106 |
| hold | 50 ps uncertainty, every corner | +0.020 ns at ff | r33, 2a6c106 |
| SRAM read budget (own check) | 3.3 ns from the falling edge at ss, both modes (specification, Clocking) | every read port met, worst +0.323 ns (delay_bank dout1, func); per port in run r33's record | r33, 2a6c106 (make sram-read-budget) |
| port skew | port registers near the mean arrival: 0.5 ns on clk_core, 1.5 ns on clk_ring | 0.180 ns on clk_core, 0.167 ns on clk_ring (ss) | r33, 2a6c106 |
| clock slew | 150 ps at tt on register clock pins | 115.1 ps, 0 of 7,424 pins over | r33, 2a6c106 |
| clock skew (own check) | 0.5 ns at ss over registers and SRAM clock pins (specification, Clocking) | 0.465 ns at ss, 0.279 at tt, 0.193 at ff | r33, 2a6c106 (make clock-skew) |
| slew and capacitance | Liberty's and the SDC's 0.75 ns | met at every corner and mode | r33, 2a6c106 |
| antenna | the kit's rules | 0 nets over | r33, 2a6c106 |
| carriers a cycle | at least 1.999 | 2.0000 | bench workload, r33, 2a6c106 |
| samples a cycle | at least 3.998 | 4.0000 | bench workload, r33, 2a6c106 |
| carrier latency | D + at most 8 cycles | D + 7 | bench workload, r33, 2a6c106 |
| sample latency | at most 7 cycles | 7 | bench workload, r33, 2a6c106 |
| outline | 45% utilization, die 5,270,000 to 5,385,000 um2, width over height 1.49 to 1.51 | die 2,825.8 x 1,885.0 um (5.327 mm2), 1.499, release 1.0's; 45.5% by scripts/check_floorplan.tcl | r33, 2a6c106 |
| size | at most the planned 74,000 synthesized cells | 59,739 synthesized; 57,352 logic cells | r33, 2a6c106 |
| memories | 256x32 macros only | nine 256x32, no 512x32 instance (scripts/check_no_512.sh) | r33, 2a6c106 |
| coverage | 90% lines and branches | 99.68% lines, 98.79% branches | r33, 2a6c106 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | r33, 2a6c106 |
| signal layers | met1 to met4 | met1 to met4, no routing violation | r33, 2a6c106 |
| DRC and LVS | the kit's deck, ports on their nets | 0 violations; LVS passed | r33, 2a6c106 |
| RTL against the netlist | proof, random cycles where incomplete | passed; 21 of 22,886 compare points rest on 20,000 random cycles | r33, 2a6c106 |
| scan | eight chains, every flop | 7 x 997 or 998 on clk_core, 440 on clk_ring; shift check passed on the final netlist | r33, 2a6c106 (make scan-check) |
| reset | no control output unknown after reset | four-state check passed | r33, 2a6c106 (make four-state) |
| clock-tree slew (own check) | the SDC's 0.75 ns at every clock-tree pin, each corner and mode | worst 0.393 ns at ss, 14,291 pins; passed | r33, 2a6c106 (make clock-slew) |
| hand-off views (own checks) | pins, supplies, obstructions, arcs; pin order as planned and as released | passed, 273 pins at release 1.0's shapes | r33, 2a6c106 (make views-check, make pin-order-check) |
| static IR drop | at most 3% per rail | 0.36% (6.5 mV) on VDD, 0.33% on VSS at 114.7 mW | r33, 2a6c106 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r33, 2a6c106 |
| release | the release bars, nothing open | SIGNOFF PASS with the release bars, 31 checks, nothing open | r33 release run, a07f9ab |

## Releases

| release | revision | configuration | commit | verdict | run | release run |
|---|---|---|---|---|---|---|
| 1.0 | 0x01 | signoff/cluny_ntx.toml at 9ee39e9 | 70e6622 | SIGNOFF PASS, 29 checks, none failed or pending | r17 | bc29139, SIGNOFF PASS, 31 checks, nothing open |
| 1.1 | 0x02 | signoff/cluny_ntx_rev2.toml | 9659bc3 | SIGNOFF PASS, 30 checks, none failed or pending | r22 | faa2700, SIGNOFF PASS, 32 checks, nothing open |
| 1.2 | 0x02 | signoff/cluny_ntx.toml | 2a6c106 (flow at de60271) | SIGNOFF PASS, 30 checks, none failed or pending | r33 | a07f9ab, SIGNOFF PASS, 31 checks, nothing open |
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

Closed: releases 1.0 and 1.1 (at 9ee39e9), and release 1.2, signed off by
run r33 (SIGNOFF PASS at 2a6c106, and its release run at a07f9ab). Nothing is pending for them
(signoff/pending is empty). Release 2.0 is open and not signed off (run r29,
at 9ee39e9).

Release 1.2:
* Hold at ff is +0.020 ns, on a scan data input (u_window/s2_sample[46] SCD),
  and clock skew at ss is 0.465 ns against the specification's 0.5 ns (r33,
  2a6c106).
* The route stage's antenna repair places diodes without the tie cells'
  padding. The ECO finds such diodes and places them again (51fa9b2), and
  buffers a routed net whose far pins stay over the slew limit, which its
  repair_design does not do (de60271).
* The flow times reads with the macro arc derated to the budget (9.74),
  which overstates reads into heavy loads: at the tree stage, tail_bank1
  dout1 into 20 fF read -0.042 ns in the flow and about +0.89 ns against the
  budget (r33, 10b8c74). Sign-off and `make sram-read-budget` use the SDC's
  10%.
* CI took 1,875 s alone on a clean clone of f8adc82 (r39), about 1,750 s
  at cb6fb09 (r38), 1,426 s at a38aab2 (r37), 1,761 s at ec45acb (r36), 2,038 s at
  a07f9ab beside r33's release run (r35) and 1,745 s at 243194e beside its
  layout (r34), over the requirements' aim of 20 minutes.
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
* 21 of 22,886 compare points of the RTL-against-netlist check rest on
  20,000 random cycles only (r33, 2a6c106).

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
| `make signoff` | release 1.2: the whole flow, the views, the released-netlist check, the project's own checks on the final layout, then every signoff check (`SIGNOFF_ARGS=--record` renews runs/signoff.csv); r33 ran the flow stages at `THREADS=12` and then `make -j4 signoff THREADS=3` |
| `make floorplan-check-final`, `make clock-slew`, `make clock-skew`, `make sram-read-budget` | own checks of the final database: outline, utilization, macros, pins, layers and scan chains, the slew at every clock-tree pin in each corner and mode against the SDC's limit, the spread of clk_core arrivals over registers and SRAM clock pins at ss, tt and ff against the specification's 0.5 ns, and each SRAM read port's slack with a 3.3 ns read at ss in both modes |
| `make views-check`, `make pin-order-check`, `make scan-check NETLIST=...`, `make four-state` | the hand-off views against the final database, the pin order against the pin plan and every pin against release 1.0's shape, a pattern shifted through every scan chain of a netlist or database, and the four-state simulation of the RTL (no control output unknown after reset) |
| `make netlist-check` | the synthesized netlist against release 1.2's (flow/release_netlists.txt), byte for byte once a copy's build path is cut out of the source attributes |
| `make picture`, `make sources` | doc/floorplan.png and doc/layout.png, and the power grid's feed points in signoff/cluny_ntx.sources.toml |
| `make cases`, `make model-test`, `make bench-units`, `make mutant-proofs` | tests/cases/ regenerated from the model, the model's own checks, the bench at MAC_UNITS 3, 4, 5 and 6, and the k-induction proof and lockstep simulation behind the two surviving mutants (outside CI) |
