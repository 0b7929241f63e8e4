r29: release 2.0, the low-power implementation
==============================================

Release 2.0 (cluny_ntx_lp) is revision 0x02's function with the clock of
every macro port gated by its chip select, laid out afresh on release 1.0's
floorplan. The measurement of run r28 showed every port idle in most of the
workload run, delay_bank included, so all 18 ports are gated. The gates are
the only change to the function's netlist, and release 1.0's tree method is
kept, so the port registers keep 1.0's clock latency.

Attempts
--------

Every attempt ran in build/lp with the release's stage scripts at six
threads, beside run r27.

* 16 gates at 1f00992 (delay_bank ungated). The tree stage hung all 16 gated
  pins with the gate in front of each branch and ended at +0.383 ns setup at
  ss and +0.050 ns hold at ff, with the largest SRAM offset 0.463 ns. It was
  stopped in the routing stage once r28 had shown delay_bank idle in 88.6%
  of the workload run.
* 18 gates at e9ce181, first start. A make rule that marked the synthesis
  as old (``-o`` on 1_synth.odb) let the stage make go on from the
  16-gate placement. It was stopped, and the rule was fixed in 1237350.
* 18 gates at 1237350 (attempt 1). The tree stage ended at +0.612 ns setup
  and +0.033 ns hold, but the mask banks' read-write pins stayed 0.44 and
  0.48 ns late: the gate stood in front of an eight-buffer chain from a net
  at 1.47 ns, and the re-hang passes kept that source. At routing two of
  these branches set the touch-up target to 4.728 ns, 0.125 ns above
  release 1.0's 4.603 ns, so every leaf was padded later::

    clock touch-up floor 4.728 ns (arrival 4.728 ns) at branch_clkbuf_122
    clock touch-up floor 4.677 ns (arrival 4.677 ns) at branch_clkbuf_134
    clock touch-up after pass 2: 956 leaves from 4.615 to 4.895 ns

  That is 954 + 179 delay cells against 1.0's 783 + 160, and a port latency
  about 0.12 ns above 1.0's, near the 0.2 ns limit. Global route gave
  +0.153 ns setup and +0.037 ns hold. The run was stopped in detailed
  routing to free its threads for attempt 2.
* 18 gates at ad97b83 (attempt 2). The gate takes the place of the chain's
  first buffer beside the source net, a gated pin that misses its target is
  hung again with its aim moved by its own error, and a leaf behind a
  macro's gate is touched up but sets no floor. It started from attempt 1's
  placement (same sources and placement scripts).

================================  ==========  ==========  ==========
tree and routing stages           1.0 (r27)   attempt 1   attempt 2
================================  ==========  ==========  ==========
setup at the tree stage (ns)      +0.355      +0.612      +0.623
hold at the tree stage (ns)       +0.055      +0.033      +0.040
largest SRAM offset (ns)          0.175       0.484       0.271
touch-up target (ns)              4.603       4.728       4.614
leaves after touch-up (ns)        4.497-4.769 4.615-4.895 4.514-4.768
touch-up delay cells              783 + 160   954 + 179   943 + 194
global route setup / hold (ns)    +0.081 /    +0.153 /    +0.238 /
                                  +0.035      +0.037      +0.045
================================  ==========  ==========  ==========

Release 1.0's figures at the tree stage are those of r22's rebuild, which
r27 repeats.

Release 1.0 unchanged
---------------------

The tree stage with the changed scripts (1f00992, and again at ad97b83) was
run on r27's placement of release 1.0 at eight threads. Both times it wrote
a cts.odb byte for byte equal to r27's. In release 1.0 no SRAM pin is behind
a gate, and none of the 2,194 clock buffers of r27's tree is a leaf behind a
macro's gate, so the routing stage's new rule changes nothing there. The
synthesized netlists of release 1.0 and revision 0x02 equal those of
05c9a69 (``make netlist-check``, in r27 and in CI).

Attempt 2 after routing
-----------------------

Detailed routing ended with no violation, and the release's two ECO rounds
found no setup or hold miss. The flow's extraction check after the second
round stopped the stage::

  extracted, slow max: worst slack 0.117 ns, tns 0.000 ns
  extracted, fast min: worst slack 0.037 ns, tns 0.000 ns
  Error: extract.tcl, 53 ECO stage leaves violations: 90 electrical violations

All 90 are slew misses on four nets, each a buf_6 driving one ifft sample
input register (u_window/s1_sample[48], [53], [60] and [61]) over a long
wire that carries 15 to 21 antenna diodes from the router's repair. The
worst is 0.81 ns against 0.75 ns at ss. The ECO rounds' repair_design
counted the four nets and changed nothing. Release 1.0's routes gave no such
net. The final stage, views and the measurements below ran on this
database as it stood, so they show the design before the fix.

The fix is a scripted round of release 2.0's own (lp/eco_slew.tcl), which
the ECO stage runs when ECO_SLEW is set, as lp/lp.mk does: it sizes each
such driver up by one step within the buf family (here buf_6 to buf_8),
legalizes the four buffers with every other cell locked, and routes their
eight nets again.

The round was first run by hand on attempt 2's ECO database with the
recipe's own commands (lp/eco_slew.tcl, then flow/extract.tcl with
REQUIRE_CLEAN=1)::

  slew ECO: place8461 sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_8 for ANTENNA_1053/DIODE
  slew ECO: 4 buffers sized up, 8 nets routed again
  extracted, slow max: worst slack 0.110 ns, tns 0.000 ns
  extracted, fast min: worst slack 0.032 ns, tns 0.000 ns
  ECO stage leaves no violation

Its database replaced attempt 2's ECO result, and the final stage and views
were made again from it.

Measurements
------------

* Power: ``signoff run signoff/cluny_ntx_lp.toml --only power`` on attempt
  2's final database read **83.1 mW** at tt on the workload (goal at most
  90), against release 1.0's 110.85 mW. The macros' clock pins fall from
  27.7 to 0.59 mW, as r28's budget expected.
* Port latency: ``make port-latency-check`` against r27's release 1.0, on
  the final database after the slew round (141 s). The port registers' mean
  clock arrival is within 0.019 ns of 1.0's at every corner, but 39 port
  arcs at ss and 3 at tt differ by more than 0.3 ns, so the check fails.
  The largest is ifft_carrier_data[34]'s clock to output, 5.569 ns at ss
  against 1.0's 6.427 ns (0.858 ns earlier, which costs the IFFT hold);
  ifft_carrier_data[30] is 0.596 ns later and ifft_sample_data[41] needs
  0.651 ns more setup. These are the ports' own data paths in a new
  placement, not the clock::

    slow   ss_100C_1v60  clk_core   382  383  374   4.3118   4.2932   -0.0186
    typ    tt_025C_1v80  clk_core   382  383  374   2.4243   2.4139   -0.0104
    fast   ff_n40C_1v95  clk_core   382  383  374   1.6135   1.6083   -0.0052
    slow: worst -0.85814 ns at ifft_carrier_data[34] rising_edge from clk_core cell_fall[0]
    PORT LATENCY CHECK FAIL: slow: 39 port arcs over 0.3 ns or unmatched between the timing models

  The same check before the slew round gave the same counts (largest
  0.864 ns, arrival within 0.024 ns).

* Macro clock edges: ``make macro-clock-check GATED=1`` on attempt 2's final
  netlist passed. In the workload's gate-level run (73,126 cycles) each of
  the 18 ports was clocked in exactly its selected cycles, from 80 (each
  coefficient read-write port) to 8,320 (both delay_bank ports), where
  release 1.0 clocks every port in all 73,126::

    u_carrier/u_delay/delay_bank/macro   clk0   73126      8320   11.38    8320   11.38
    u_engine/coef_bank0/macro            clk1   73126       320    0.44     320    0.44
    MACRO CLOCK CHECK PASS

===================================  ==============  ===============
figure                               1.0 (r27)       2.0 (attempt 2)
===================================  ==============  ===============
power at tt, workload                110.85 mW       83.1 mW
macro estimate, 9 x 6 mW             54.0 mW         54.0 mW
macro clock pins                     27.71 mW        0.59 mW
clock tree (clock power)             15.52 mW        14.88 mW
registers (sequential)               12.41 mW        12.42 mW
logic (combinational)                1.22 mW         1.22 mW
insertion, port registers at ss      4.312 ns        4.293 ns
tree-stage pads, touch-up pads       987, 943        837, 1,137
clock gates                          4               22
cells, fill, decap and taps out      71,658          72,081
cell area                            596,267 um2     599,524 um2
wire length after routing            2,912,488 um    2,948,094 um
setup at ss (flow's extraction)      +0.116 ns       +0.117 ns
hold at ff (flow's extraction)       +0.023 ns       +0.037 ns
IR drop                              0.35% on VDD    0.25% on VDD
===================================  ==============  ===============

Sign-off of attempt 2
---------------------

``signoff run signoff/cluny_ntx_lp.toml --record`` in attempt 2's build
folder, with release 1.0's final database and views of r27 copied beside it,
ran from 13:08 to 14:00 and ended::

  FAIL  frozen       2 of 4 items passed, 410 s
        fail pins: 48 changes: clk_ring (was met2 1788.18 0.0 1788.32 0.485, is met2 1744.94 ...
        fail pin_order: 49 changes: clk_core (was bottom edge after clk_ring, is bottom edge after ring_in_data[11]) ...
  ERROR faults       10 of 12 items passed, 487 s
        error slow_sram_clock: the command fails without the fault: Error: clock_skew_check.tcl, 187
          SRAM clock pin u_carrier/u_delay/delay_bank/macro/clk0 is behind clock gate ...
        error late_port_arc: the command fails without the fault: ... port-latency-check] Error 1
  SIGNOFF FAIL cluny_ntx_lp (not signed off): 29 passed; failed: frozen, faults; not applicable: rebuilt, levels, record

Every other check passed: bench, coverage, mutants, gatesim, equivalence,
the RTL against the netlist, structure, crossings, placement, macros, grid,
routing, antenna, DRC, LVS, parasitics, slack, clocks, electrical, sdc,
power, IR drop and the goals, the power goal among them. The three misses:

* The pins of the south edge (ring, clock, reset, scan and test_mode, 48
  pins) are not where release 1.0 has them. The floorplan stage's
  place_pins orders the pins inside each side's region by the netlist's
  connectivity, and release 2.0's scan_enable, which now also reaches the
  18 gates, moved them. The LEF therefore differs from 1.0's, and 2.0 is no
  drop-in yet. Pin positions taken from release 1.0's floorplan are the
  fix; they are not built.
* The project's clock skew check (``make clock-skew``) stops on an SRAM pin
  behind a clock gate, so it has no verdict on release 2.0. It must learn
  to time a gated pin through its gate.
* The port-arc miss above.

==========================  ==============  ===============
sign-off figure             1.0 (r27)       2.0 (attempt 2)
==========================  ==============  ===============
power_mw                    110.85          83.10
setup_slack_ns              +0.115          +0.110
hold_slack_ns               +0.023          +0.031
clock_latency_ns            4.384           4.422
clock_skew_ns               0.359           0.365
port_skew_ns                0.187           0.146
clock_slew_ps               87.3            84.6
ir_drop_pct (VDD)           0.351           0.253
synth_cells                 59,735          59,752
cell_area_um2               596,267         599,539
wire_length_um              2,912,489       2,948,143
==========================  ==============  ===============

Release 1.0's power split is r28's; release 2.0's is the power check's own
split (macro, clock, sequential, combinational), with the 54.0 mW of the
macro estimate taken from its macro figure of 54.59 mW.

.. image:: ../doc/layout_lp.png

Release 2.0, attempt 2 (drawn by ``make lp-picture`` from attempt 2's GDS
before the slew round), as doc/layout.png for release 1.0.

Not done
--------

* Release 2.0 is not signed off (above). Its release run and one ``make
  signoff-all`` of all three releases from an empty folder were not run.
  The figures of the failed sign-off were written to the build folder's
  copy of runs/signoff.csv only, not to the project's.
* The port arcs miss the 0.3 ns limit (above). Keeping 1.0's port timing
  needs the port registers and port buffers placed as in release 1.0, or a
  port-path ECO against 1.0's arcs; neither is built.
* The shorter tree of the plan (median target, a root delay chain, at most
  250 leaf delay cells) is not built. The power goal is met without it, and
  the touch-up still adds 1,137 delay cells.
* Attempt 2 started from attempt 1's synthesis and placement, copied into
  its own build folder, so it is not a clean run.
* Register banks clocked in every cycle (2,414 sedfxtp enable flops, about
  10 mW in r28) were not touched.
