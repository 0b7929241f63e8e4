# cluny-ntx

cluny-ntx is the transmit notching and windowing block of a sky130 powerline
modem. It masks and scales the mapped carriers, inserts two cancellation
carriers at the edges of each notch, hands the carriers to the IFFT, and
windows and overlap-adds the returned symbol for the AFE. It is one flat
sky130hd block at 80 MHz with nine 256x32 SRAM macros, written in
SystemVerilog and laid out with OpenROAD.

![routed layout](doc/layout.png)

The released layout (run r17, release 1.0) on the 45% outline: met2 red,
met3 green, met4 brown, met5 straps and cell outlines as frames, met1 left
out. The picture was drawn from r16's GDS by the commands of `make picture`;
drawn from r17's GDS it is byte-identical. The placed floorplan is in
doc/floorplan.png.

## Targets and results

The block is **signed off** and released as 1.0, and revision 0x02 as 1.1
(section Revision 0x02 below). Run r17 is `make signoff`
in a fresh clone at commit 70e6622 with build/ a link to an empty folder, and
it ended SIGNOFF PASS with 29 checks passed and none failed or pending. The
release run, `signoff run signoff/cluny_ntx.toml --release` on r17's results
from the project's checkout at commit bc29139, ended SIGNOFF PASS with 31
checks passed, the lock and the recorded figures among them, and nothing
open. bc29139 differs from 70e6622 only in documents and run records
(runs/r17-release-1.0.rst). r17 repeats run r16, the first run to pass, figure
for figure; in r16 the routing and ECO scripts changed while it ran
(runs/r16-clean-run-with-route-touch-up.rst). In r17 the lock check was not
applicable, because the clone had no locked limits beside it; the release run
compared them and passed. The figures are recorded in runs/signoff.csv. The
timing figures rest on the SRAM's typical-only Liberty with a 10% derate, so
they are estimates.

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

Both latencies hold in the bench's workload run of r17 (commit 70e6622): the carrier path
delivers each carrier D + 7 cycles after it enters (at most D + 8), and the
sample path 7 cycles after the IFFT sample (at most 7).

## Status

Closed on the 45% outline, in r16 and again in r17: every sign-off check,
and the project's own checks (floorplan and utilization, scan shift,
four-state, clock-tree slew, clock skew, views and pin order). What closed
the last classes:

* Antenna and electrical: a buffer beside every SRAM input pin, so that no
  long wire ends on the SRAM's 0.06 um2 gate area, and a second slew repair
  after the global-route diodes (flow/route.tcl). r12 (c7cb240) needed about
  5,400 diodes and left 6 antenna nets and 236 slew misses (r12s, c7cb240);
  r16 (route at 43fad84) and r17 (70e6622) used about 3,370 and left none.
* Clock skew: the routing stage moves leaf arrivals toward one target on
  global-route parasitics, from both sides (flow/route.tcl). The spread at ss
  fell from 0.592 ns (r12s, c7cb240) to 0.377 ns (r17, 70e6622).
* ECO: the stage repairs only what breaks a limit. In r16 and r17 both rounds
  found nothing to repair, so the routed database went to the final stage
  unchanged.

Open for release 1.0: nothing fails and nothing is pending (signoff/pending is empty). The
known weaknesses below fail no check and are open work:

* Hold at ff has +0.023 ns (r17, 70e6622), on a scan data input
  (u_engine/rw_wdata[2] to u_registers/coef_table_wdata[17] SCD).
* Release 1.0's ECO stage (flow/eco.tcl) still stops on DRT-1231 whenever it
  must reroute. The cause is now known (runs/r21-drt-1231-cause.rst: routed
  wires cut on a pin at a window edge of the router's first pass), and the
  functional ECO of revision 0x02 reroutes those nets; flow/eco.tcl is left
  as released.
* The touch-up adds about 940 delay cells to the clock tree. With them and
  the 427 SRAM input buffers, power reads 110.9 mW at tt (r17, 70e6622)
  against 109.3 mW (r12s, c7cb240); the share of each was not measured.
  flow/route.tcl finds leaves with code close to that of
  flow/clock_branches.tcl; they were not merged, to keep the released tree
  stage as it ran.
* 23 of 7,400 registers' next states (constant-fed tag bits and status bits)
  are compared on random cycles only (r17, 70e6622).

The RTL is frozen as of run r08, and it changed once since, for the reason
given in commit dea1c1a (below five MAC units the four coefficient banks'
table address registers held one value, and the flattened netlist merged
them; runs/r11-closure-on-the-45-percent-outline.rst).

Two mutants survive the bench (93.3% of all and 100% of control mutants
caught in r17, 70e6622), and a search found no test through the ports that can
catch either. The engine's idle term '!(|slot_valid)' stuck at 1 changes
nothing, because the started and MAC-busy terms imply it in every state
reachable after reset, which SymbiYosys proves by k-induction (smtbmc with z3)
at MAC_UNITS 2 to 6. The MAC clock gate's test enable stuck at 1 clocks the MAC
registers on every edge in functional mode, but each register there either has
its own enable or is read only in cycles that its valid bit marks, so only
clock power changes. A lockstep simulation of the engine against a copy with
that test enable tied high, 2.8 million cycles of random stimulus at each of
MAC_UNITS 2 to 6, found no difference at any engine output that reaches a
port. The proof and the simulation are in formal/ and run by `make
mutant-proofs`, outside CI (run r20, runs/r20-surviving-mutant-proofs.rst).

The SDC sets no limit on clock paths of its own, only the design-wide 0.75 ns,
which scripts/clock_slew_check.sh reads at every clock-tree pin, each corner
and each mode (`make clock-slew`).

## Revision 0x02 (release 1.1)

Revision 0x02 answers ring node 10 instead of 9, and INFO[15:8] reads 0x02
instead of 0x01 (doc/interface.rst, Revisions). It is made as a functional
ECO on release 1.0's final database, with the RTL and scripts of 1.0 left as
they are: eco/ holds the patches to a copy of the sources, the cone
comparison and the ECO script, and signoff/cluny_ntx_rev2.toml its sign-off
(doc/spec.rst, Revision 0x02).

Release 1.1 is **signed off**. `make rev2-signoff THREADS=12
SIGNOFF_ARGS=--record` at commit 9659bc3, in the clean clone of run r22 where
release 1.0's `make signoff` had just passed, ended SIGNOFF PASS with 30
checks passed, none failed or pending (not applicable: lock, rebuilt, levels,
record). Its figures are the rows cluny_ntx_rev2 of runs/signoff.csv
(runs/r22-release-1.1-clean-run.rst). The release run, `signoff run
signoff/cluny_ntx_rev2.toml --release` on r22's results from the project's
checkout at commit faa2700, ended SIGNOFF PASS with 32 checks passed, the
lock and the recorded figures among them, and nothing open. Release 1.0's
flow and the ECO ran in that clone as `make signoff` and then the rev2
targets, not as one `make signoff-all` from an empty folder (r22, "Not
done").

| figure | release 1.0 (r22's rebuild at 07d2e7a, equal to r17) | release 1.1 (r22, 9659bc3) |
|---|---|---|
| INFO[15:8], ring node | 0x01, node 9 | 0x02, node 10 |
| setup at ss | +0.115 ns | +0.114 ns |
| hold at ff | +0.023 ns | +0.022 ns |
| power at tt, workload | 110.85 mW | 110.85 mW |
| IR drop, VDD | 0.35% (6.3 mV) | 0.35% (6.3 mV) |
| synthesized cells | 59,735 | 59,734 |
| placed cells (fill left out) | 71,658 | 71,678 |
| cell area | 596,267 um2 | 596,426 um2 |
| wire length | 2,912,489 um | 2,914,516 um |
| port skew at ss, clk_core / clk_ring | 0.172 / 0.187 ns | 0.169 / 0.188 ns |
| clock slew at tt | 87.3 ps | 87.3 ps |
| DRC, LVS, antenna | 0, passed, 0 | 0, passed, 0 |
| cells added / removed / moved | - | 55 / 36 / 0 (targets 60 / 40 / 0) |
| nets rerouted | - | 229 (target 300) |
| LEF and pin order | - | equal to 1.0's (cmp) |
| gate simulation, patched bench | - | 18 of 18 runs pass on the synthesized and final netlists |

The patched bench fails on release 1.0's netlists: a request to node 10
goes unanswered, and with the node put back to 9 the bench reads INFO as
0x0102 (scratch configurations, r22).

![cells the ECO added and removed](doc/eco_rev2.png)

The cells that the ECO added (red, 55 cells and one antenna diode) and
removed (blue, mostly under the red), each drawn as a 16 um square over the
die and its macros, from r22's databases by the commands of `make
rev2-picture` (eco/eco_picture.tcl and eco/eco_picture.py, which write
doc/eco_rev2.png). The patch stays in the register file and ring node west
of the centre.

CI: .ci/run passed on a clean clone of 9659bc3 with an empty HOME in
1,658 s, beside the sign-off runs (r25 in runs/index.rst), and on 76b7927
in 1,466 s with nothing else running (r26); at e4b6bd6 it took 1,299 s
(r24).

How the patch was made (runs/r23-functional-eco-trials.rst, "Patches on
routed nets"; every count below is from r22's thirteenth ECO start at
a88eb6e unless it names another run):

* The cone comparison (eco/cone_patch.py) compares 14,133 endpoints of the
  released and patched synthesized netlists; 286 changed in structure, 72
  are not proved equal by Yosys's equiv_simple, and of those Yosys's SAT
  solver proves 6 equal over their whole cones, so 66 change.
* Read-data bits 8 and 9 change only when INFO is read. Each takes a patch
  on routed nets found by simulation and proved by the solver: bit 8 as
  old AND (a OR b OR c OR d) of four routed nets, built as nand2(nor2,
  nor2) into and2, and bit 9 as old OR and4b(...) of four others. The ring
  node's 64 changed endpoints (its address compare for node 10) take a copy
  of their new cones, 30 gates. The patch is 36 gates, all 66 endpoints
  proved equal to the patched synthesized netlist by the solver before any
  layout edit. An earlier patch copied the whole read multiplexer (144 of
  its 189 gates) and missed setup by 2.5 ns (r22's eighth start, 70f3274).
* The ECO stage (eco/functional_eco.tcl, eco/eco_finish.tcl) works on 1.0's
  final database with every release cell locked. It removes the 36 gates
  left without loads, puts each patch gate that reads an endpoint's old net
  beside that net's driver, moves new loads to the nearest copy of their
  release net, buffers new nets with more than eight loads (7 buf_4) and
  release nets that gain two or more loads or loads 100 um away (12 taps),
  sizes new gates by load and span, legalizes, and reroutes the 99 nets
  whose pins changed or that end on a pin at a window edge of the router's
  first pass (the DRT-1231 cause, runs/r21-drt-1231-cause.rst). It then
  places its own antenna diodes (repair_antennas crashes with signal 11 on
  this database), refills and checks its own extraction: +0.116 ns setup at
  ss, +0.021 ns hold at ff, no electrical miss (r22, a88eb6e).
* Release 1.0's `make signoff` in r22's clone (07d2e7a) ended SIGNOFF PASS
  with figures equal to r17's; the rev2 stages then ran in the same clone.

Closed for release 1.1: the ECO's sign-off (r22, 9659bc3) and its release
run (r22, faa2700) pass with nothing failed or pending; LEF and pin order
equal 1.0's; the ECO's targets are met (55 of 60 cells added, 36 of 40
removed, 0 moved, 229 of 300 nets rerouted; r22, 9659bc3).

Open for release 1.1 (none of them fails a check):

* One `make signoff-all` from an empty build folder, as the hand-off asks,
  has not been run to its end: r22 ran `make signoff` and then the rev2
  targets in one clone, and a single run started at faa2700 was stopped in
  detailed routing (r22, "Not done").
* u_registers/_1922_ has 1 ps of slew margin in release 1.0 (0.7489 ns
  against 0.75, r22's rebuild at 07d2e7a); new wires beside it took it to
  0.758 ns in r22's eleventh start. 1.1 keeps away from it; a later ECO
  there may not.
* The ring node's 64 endpoints take copied cones (30 gates); the search
  found no proven small patch for them (r22, a88eb6e).
* repair_antennas crashes (signal 11) on the ECO's database; the ECO
  places its own diodes (one in r22's thirteenth start).
* CI takes 1,466 s alone (r26, 76b7927), over the 20 minutes asked.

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
| eco/ | revision 0x02: the patches to the sources, the cone comparison and the functional ECO script |
| formal/ | the proof and lockstep simulation behind the surviving mutants |
| signoff/ | sign-off configurations of release 1.0 and of revision 0x02, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Icarus Verilog, SymbiYosys with Z3 (for `make mutant-proofs`), Python 3 and
the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants; lock, design and bench of revision 0x02 on its patched copy; the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under build/ |
| `make cts`, `make route` | clock tree, global and detailed routing with antenna repair |
| `make eco`, `make final` | two ECO rounds on extracted parasitics, then fill, final database, netlist and GDS |
| `make views` | the hand-off views under build/views (doc/integration.rst lists them) |
| `make signoff` | release 1.0: the whole flow, the views, the project's own checks on the final layout, then every signoff check (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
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
| `make mutant-proofs` | the k-induction proof and the lockstep simulation behind the two surviving mutants (formal/, outside CI) |
| `make rev2-src`, `make rev2-synth`, `make rev2-patch` | revision 0x02: the patched copy of the sources, its synthesis, and the cone comparison that writes the patch |
| `make rev2-eco`, `make rev2-views`, `make rev2-checks` | the functional ECO on release 1.0's final database, release 1.1's views under build/rev2/views, and the project's own checks on them |
| `make rev2-signoff` | all of the above, then signoff on signoff/cluny_ntx_rev2.toml |
| `make rev2-picture` | doc/eco_rev2.png, the cells that the ECO added and removed |
| `make signoff-all` | `make signoff`, then `make rev2-signoff` |

build/ should be a link to a folder outside the checkout.
