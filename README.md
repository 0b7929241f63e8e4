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
from r16's GDS, and drawn from r17's GDS it is byte-identical.

## Targets and results

Releases 1.0 and 1.1 are signed off. The figures are release 1.0's, from run
r17 (`make signoff` in a fresh clone at 70e6622 with an empty build folder),
which repeats the first passing run, r16, figure for figure. They are recorded
in runs/signoff.csv. Timing rests on the SRAM's typical-only Liberty with a
10% derate, so the timing figures are estimates.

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

## Releases

| release | revision | configuration | commit | verdict | run | release run |
|---|---|---|---|---|---|---|
| 1.0 | 0x01 | signoff/cluny_ntx.toml | 70e6622 | SIGNOFF PASS, 29 checks, none failed or pending | r17 | bc29139, SIGNOFF PASS, 31 checks, nothing open |
| 1.1 | 0x02 | signoff/cluny_ntx_rev2.toml | 9659bc3 | SIGNOFF PASS, 30 checks, none failed or pending | r22 | faa2700, SIGNOFF PASS, 32 checks, nothing open |
| 2.0 (low-power) | 0x02 | signoff/cluny_ntx_lp.toml | ad97b83 (attempt 2) | SIGNOFF FAIL, 29 passed; failed: frozen (south pins moved), faults; 83.1 mW at tt against the goal of 90 | r29 | - |

A release run judges its run's results with `--release` from the release
commit, which differs only in documents and run records, and also compares
the locked limits and the recorded figures. How release 1.0 closed is in the
integration notes, section "Release 1.0 layout closure".

Revision 0x02 answers ring node 10 instead of 9 and reads 0x02 in INFO[15:8].
It is a functional ECO on release 1.0's final database, with 1.0's RTL and
scripts left as they are. Its patch, its figures against 1.0 and its changed
cells are in the integration notes, section "Revision 0x02 functional ECO".
Release 2.0 is revision 0x02's function with the clock of every macro port
gated by its chip select, laid out afresh, to release 1.0's locked limits
with workload power at most 90 mW (specification, section "Low-power
implementation (release 2.0)"). Its second attempt reads 83.1 mW against
1.0's 110.85 mW (sign-off of run r29's attempt 2, flow at ad97b83 with
the slew round of a3c11ad), and its measurement and budget are in run r28
(07d2e7a's results).

## Closed and open

Closed: releases 1.0 and 1.1, signed off (r17, r22), rebuilt from an empty
folder by one `make signoff-all` with every recorded figure matched (r27,
921dc30), and 1.1's release run passed again on that rebuild (r27). Nothing
fails and nothing is pending for 1.0 or 1.1, and none of their points below
fails a check. Release 2.0 is open: it is not signed off, and its misses
stand in signoff/pending.

Release 1.0:
* Hold at ff is +0.023 ns (r17, 70e6622), on a scan data input
  (u_engine/rw_wdata[2] to u_registers/coef_table_wdata[17] SCD).
* flow/eco.tcl, left as released, stops on DRT-1231 whenever it must reroute
  (wires cut on a pin at a window edge of the router's first pass). The
  revision 0x02 ECO reroutes those nets.
* Power reads 110.9 mW at tt (r17, 70e6622) against 109.3 mW (r12s, c7cb240)
  with about 940 touch-up delay cells and 427 SRAM input buffers added, and
  the share of each was not measured. flow/route.tcl finds leaves much as
  flow/clock_branches.tcl does, left unmerged to keep the released tree stage.
* 23 of 7,400 registers' next states (constant-fed tag and status bits) are
  compared on random cycles only (r17, 70e6622).

Release 1.1:
* u_registers/_1922_ has 1 ps of slew margin in 1.0 (0.7489 ns against 0.75,
  r22's rebuild at 07d2e7a), and new wires beside it took it to 0.758 ns in
  r22's eleventh ECO start. 1.1 keeps away from it, but a later ECO may not.
* The ring node's 64 changed endpoints take copied cones (30 gates), because
  the search found no proven small patch for them (r22, a88eb6e).
* repair_antennas crashes (signal 11) on the ECO's database, so the ECO
  places its own diodes (one in r22's thirteenth start).
* CI took 1,359 s alone (r32, 07929f8), 1,498 s beside a sign-off run
  (r31, 6095cb4) and 1,571 s beside others (r30, ad97b83), with the checks
  of release 2.0's copy and the netlist check added. That is over the
  requirements' aim of 20 minutes. It took 1,466 s alone at 76b7927 (r26).

Release 2.0 (run r29, attempt 2: flow at ad97b83, slew round of a3c11ad):
* Not signed off: its sign-off passed 29 checks (power 83.1 mW, setup
  +0.110 ns, hold +0.031 ns, IR drop 0.25%, DRC and LVS clean) and failed
  frozen and faults. The floorplan stage's place_pins moved the
  48 south-edge pins, so the LEF is not 1.0's, and `make clock-skew` stops
  on SRAM pins behind clock gates. Its release run and one `make
  signoff-all` of all three releases have not run.
* 39 port arcs at ss and 3 at tt of its timing model differ from release
  1.0's by more than 0.3 ns (largest 0.858 ns, ifft_carrier_data[34] clock
  to output; r29 against r27), so `make port-latency-check` fails and `make
  lp-checks` stops there. The port registers' mean clock arrival is within
  0.019 ns of 1.0's.
* The release ECO rounds left four ifft sample input nets 0.06 ns over the
  slew limit, loaded by antenna diodes. The stage's own slew round
  (lp/eco_slew.tcl) cleared them, run by hand on that database with the
  recipe's commands; no clean run has used the recipe yet.
* The shorter clock tree of the plan is not built, and the touch-up adds
  1,137 delay cells (r29, ad97b83).

## Clean rebuild

`make signoff-all` in a fresh clone at 921dc30, with build/ a link to an
empty folder and the locked files beside it, ran release 1.0 and the ECO of
revision 0x02 from 08:25 to 12:29 (run r27). Both sign-offs compared the lock
and the recorded figures: SIGNOFF PASS for cluny_ntx (31 checks) and for
cluny_ntx_rev2 (32 checks), every figure of runs/signoff.csv matched
exactly. The release run of cluny_ntx_rev2 on r27's results ended SIGNOFF
PASS with 32 checks and nothing open. Release 2.0 joined the target after
r27 had started.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| tests/ | generated test cases in cases/ (inputs and expected outputs), and in faults/ deliberate faults that show each own check failing, run by signoff's faults check |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | memory set-up, the project's own checks (512x32, floorplan, scan shift, four-state, clock slew, clock skew, views, pin order), scripts that finish the views, bench builds, pictures |
| eco/ | revision 0x02 (release 1.1): the patches to the sources, the cone comparison and the functional ECO script |
| lp/ | release 2.0's low-power implementation: the patch to a copy of the sources and its make rules |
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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants (`signoff-ci`), lock, design and bench of revision 0x02's and release 2.0's patched copies (`signoff-ci-rev2`, `signoff-ci-lp`), the released-netlist check (`netlist-check`), and the flow through placement with the early sign-off (`early`) and the floorplan check (`floorplan-check`) on the placed database |
| `make memories`, `make synth`, `make floorplan`, `make place` | the memory list from the installed kit without 512x32, then the flow stages, each saving a database under build/ (`make` alone stops after placement) |
| `make cts`, `make route`, `make eco`, `make final`, `make views` | clock tree, global and detailed routing with antenna repair, two ECO rounds on extracted parasitics, then fill, final database, netlist and GDS, and the hand-off views under build/views (listed in the integration notes) |
| `make signoff` | release 1.0: the whole flow, the views, the project's own checks on the final layout, then every signoff check (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make floorplan-check-final`, `make clock-slew`, `make clock-skew` | own checks of the final database: outline, utilization, macros, pins, layers and scan chains, the slew at every clock-tree pin in each corner and mode against the SDC's limit, and the spread of clk_core arrivals over registers and SRAM clock pins at ss, tt and ff against the specification's 0.5 ns (each SRAM pin also against its launch and capture registers) |
| `make views-check`, `make pin-order-check`, `make scan-check NETLIST=...`, `make four-state` | the hand-off views against the final database, the pin order against the floorplan's pin plan, a pattern shifted through every scan chain of a netlist or database, and the four-state simulation of the RTL (no control output unknown after reset) |
| `make picture`, `make sources` | doc/floorplan.png and doc/layout.png, and the power grid's feed points in signoff/cluny_ntx.sources.toml |
| `make cases`, `make model-test`, `make bench-units`, `make mutant-proofs` | tests/cases/ regenerated from the model, the model's own checks, the bench at MAC_UNITS 3, 4, 5 and 6, and the k-induction proof and lockstep simulation behind the two surviving mutants (outside CI) |
| `make rev2-src`, `make rev2-synth`, `make rev2-patch`, `make rev2-eco`, `make rev2-views`, `make rev2-checks` | revision 0x02: the patched copy of the sources, its synthesis, the cone comparison that writes the patch, the functional ECO on release 1.0's final database, release 1.1's views under build/rev2/views and the project's own checks on them |
| `make rev2-signoff`, `make rev2-picture` | all of the above, then signoff on signoff/cluny_ntx_rev2.toml, and doc/eco_rev2.png of the cells that the ECO added and removed |
| `make lp-signoff` | release 2.0: the low-power copy of the sources, its synthesis, layout and views under build/lp, its own checks and sign-off (steps `lp-src`, `lp-synth`, `lp-place`, `lp-views`, `lp-checks`, and `signoff-ci-lp` for lock, design and bench of the copy) |
| `make netlist-check` | the synthesized netlists of release 1.0 and revision 0x02 against those of 05c9a69, byte for byte once the build folder's path is cut out of the source attributes |
| `make port-latency-check`, `make macro-clock-check` | release 2.0's port-register clock arrival and timing-model port arcs against release 1.0's, and each macro port's clock edges in the workload's gate-level run against its chip-select cycles (both run by `lp-checks`) |
| `make signoff-all` | every release from an empty build folder: the netlist check, then `make signoff` (1.0, 8 threads) beside release 2.0's layout (6 threads), then `make rev2-signoff` (1.1, 12 threads) and `make lp-signoff`; 1.0 and 1.1 run at the thread counts of r17 and r22, so that the detailed router repeats the released layouts exactly |
