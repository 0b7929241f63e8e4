r33: release 1.2, two functional mends and the read budget in one layout pass
==============================================================================

Release 1.1 had two functional faults and a timing budget that nothing
checked. Both faults change the RTL, so revision 0x02 was taken into rtl/,
both faults were mended there, and the block was laid out afresh by release
1.0's flow, with release 1.0's outline, macro places and pin shapes. The ECO of release 1.1
(eco/) and the low-power copy (lp/) patch release 1.0's sources and run at
commit 9ee39e9.

False idle as the last carrier beat is taken
--------------------------------------------

ntx_carrier_port registered frame_sent at the edge that took a frame's last
beat, and ifft_carrier_valid fell at that same edge. For one cycle the carrier
path reported idle while the frames-outstanding count was still 0, so STATUS
read idle 1 and a configuration access was answered OK with the frame still
in the IFFT. The port now stays busy through frame_sent (054fae3). Reading the
other hand-overs between the terms of idle (map port to mask, mask to delay,
delay to insert, insert to port, window input and output, and the count's
fall at afe_last, which lags the window path's idle and so errs toward busy)
found no other gap. The engine's idle term was not read in depth. A STATUS read one edge after the mapper's first beat is
taken while enabled reads idle 1; the specification's exception for the held
first beat of a next frame covers it, and configuration is refused while
enabled.

Ring packet completed under rst_ring_n
--------------------------------------

ntx_ring_node cleared its line and handshake control from the sampled ring
reset only. A packet whose last flit arrived at the first edge under reset
was complete one cycle later, and the accept raised the request one edge
before the sampled reset acted. The request now rises one ring cycle after
the accept, and only where the sampled reset, which then covers the edge of
the last flit, is still released (054fae3). The held command, address and
data load at that edge too (1416ea0), so a dropped packet leaves them as they
were. Both enables stay synchronous. The core side of the handshake is
cleared from its sampled reset as well, but every register and table port
that a request changes there has an asynchronous reset, and the node answers
TIMEOUT once it sees the core in reset, so no further mend was made.

Tests
-----

Both tests are in the bench and fail on the RTL before the mends (revision
0x02 otherwise), Verilator at MAC_UNITS 4:

==========================  ===========================================  ============================
bench run                   before the mends                             after (1416ea0)
==========================  ===========================================  ============================
``last_beat``               FAIL: STATUS 00000001 and GAIN[0] answered   pass, the crossing trial at
                            OK at the trial 22 edges after the header    26 edges
``resets +seed=4``          FAIL at all 8 fall times from 1.0 to 48.0    pass, 9 of 9 writes dropped
                            ns after flit 2 (the word reads the new
                            value)
==========================  ===========================================  ============================

Every other run of design.json passed on both RTLs, and all ten passed at
MAC_UNITS 2 to 6 after the mends.

Handshake figures
-----------------

The request now rises one ring cycle later, so the interface's figures were
measured again in a scratch copy of the bench (clk_core exactly four times
clk_ring, 100 phases in 0.125 ns steps, plus runs with coincident edges).
The smallest spacing between two headers at which the second request was
performed:

=======================  ================  ================
first request            before the mends  after (1416ea0)
=======================  ================  ================
register read or write   6                 7
table write              6                 7
MASK or COEF read        7                 8
coincident edges         7 to 8            8 to 9
=======================  ================  ================

This sweep held the clocks at an exact ratio. With the phase between the
clocks drifting through every offset, a request 7 ring cycles after a table
read was performed at some phases, so the interface gives 7 to 9 ring cycles
after a table read.

The core-reset windows (TIMEOUT for a reset up to 11.25 ring cycles after
the header, OK from 11.5, RESET within about 1.25 ring cycles of the header)
and the end-of-reset figures were equal on both RTLs.

Read budget
-----------

``make sram-read-budget`` (211b291) gives each read port the setup slack it
would keep if the macro took the specification's 3.3 ns from the falling
edge. On release 1.2's placement at 1416ea0, timed with placement parasitics
and ideal clocks in a scratch wrapper, mask_bank0 and mask_bank1 dout0
missed by 0.934 and 1.456 ns: both banks' read-back data met at one
multiplexer in front of mask_table_rdata, and the two dout0 buses face away
from each other. Each bank now has its own capture register and the select
follows them (10b8c74). Placement, the tree and routing also time reads with
the macro's cell delay derated by 9.74, so that they see the budget, while the
ECO, the SDC and sign-off keep the 10% derate (f83729d). The derate scales
every load's arc alike, so it overstates reads into heavier loads: at the tree
stage of the 10b8c74 layout the worst flow slack, -0.042 ns on tail_bank1
dout1 into 20 fF, was a budget slack of about +0.89 ns.

Layout runs
-----------

Three starts, all on the same flow apart from the changes named:

* 1416ea0, 8 threads. Placement gave +1.273 ns setup and +0.056 ns hold with
  ideal clocks. The route stage stopped in the first antenna repair::

      [INFO GRT-0302] Inserted 362 jumpers for 326 nets.
      [ERROR ODB-0373] Attempt to connect iterm to dont_touch net sram_input_net_260

  The repair had put a jumper on a held short net between an SRAM input pin
  and its buffer. The hold is now lifted for each repair_antennas call
  (81d1349). This start resumed at the route stage and was stopped in
  detailed routing once the next start had passed it.
* 10b8c74, 7 threads, with the per-bank capture and the read derate.
  Placement gave +0.401 ns with the derate. Detailed routing went from
  35,888 violations to 330 in five iterations, when CI on a clean clone
  failed its floorplan check: the die had been sized from the new netlist's
  cell area (442,427 um2 against release 1.0's 440,070), 2827.62 x 1887.68 um
  instead of 2825.78 x 1884.96, so the east and north pins, at release 1.0's
  shapes, stood inside the die. The floorplan now takes release 1.0's outline
  from the same file as the pin shapes (243194e), and the start was stopped.
* 243194e, 12 threads: the release run, below. Its outline, core, macro
  places and orientations and all 273 pin shapes equal release 1.0's.

The 243194e start routed cleanly and stopped in the first ECO round. Its
route stage's extraction check
(the kit's rules, sign-off's derates, no read derate) read::

    extracted, slow max: worst slack 0.285 ns, tns 0.000 ns
    extracted, fast min: worst slack 0.021 ns, tns 0.000 ns

Detailed routing went from 35,398 violations to 0, and two antenna rounds
left 0 (the first found 274 violations after routing, the second 4).

Read budget on the routed database (``scripts/sram_read_budget.sh`` on
build/route/route.odb with the route stage's slow SPEF, func mode at ss; the
shift mode's worst is +19.074 ns). Slack is as timed with the SDC's derate,
arc is the derated fall-to-dout delay on that path, and budget is the slack
with a 3.3 ns read. Three read ports (delay_bank's and the tail banks' dout0)
drive no register.

==================================  ===================================  ==========  ==========  ==========
read port                           capture register                     slack (ns)  arc (ns)    budget (ns)
==================================  ===================================  ==========  ==========  ==========
u_carrier/u_delay/delay_bank dout1  u_carrier/u_delay/out_data[17]       3.240       0.384       0.324
u_carrier/u_mask/mask_bank0 dout0   u_carrier/u_mask/table_capture0[31]  4.668       0.393       1.761
u_carrier/u_mask/mask_bank0 dout1   u_carrier/u_mask/capture0[25]        4.422       0.384       1.506
u_carrier/u_mask/mask_bank1 dout0   u_carrier/u_mask/table_capture1[20]  4.755       0.402       1.857
u_carrier/u_mask/mask_bank1 dout1   u_carrier/u_mask/capture1[28]        4.504       0.387       1.591
u_engine/coef_bank0 dout0           u_engine/rw_coefficient[11]          4.879       0.398       1.977
u_engine/coef_bank0 dout1           u_engine/read_coefficient[23]        4.658       0.385       1.743
u_engine/coef_bank1 dout0           u_engine/rw_coefficient[28]          4.638       0.424       1.762
u_engine/coef_bank1 dout1           u_engine/read_coefficient[47]        4.781       0.382       1.863
u_engine/coef_bank2 dout0           u_engine/rw_coefficient[67]          4.764       0.393       1.857
u_engine/coef_bank2 dout1           u_engine/read_coefficient[52]        4.635       0.391       1.726
u_engine/coef_bank3 dout0           u_engine/rw_coefficient[85]          4.790       0.379       1.869
u_engine/coef_bank3 dout1           u_engine/read_coefficient[76]        4.611       0.385       1.696
u_window/tail_bank0 dout1           u_window/tail_hold[2]                3.890       0.383       0.973
u_window/tail_bank1 dout1           u_window/tail_hold[35]               3.783       0.397       0.880
==================================  ===================================  ==========  ==========  ==========

Every read port meets the budget, the worst by 0.324 ns at delay_bank's
dout1. The mask banks' read-back ports, which missed by 0.934 and 1.456 ns on
1416ea0's placement, keep 1.761 and 1.857 ns.

Figures before and after, for the layout runs at their furthest common stage:

==========================  ==================  ==================  ==================
figure                      release 1.0 (r17)   1416ea0 placement   243194e
==========================  ==================  ==================  ==================
setup at ss, extracted      +0.115 ns (final)   -                   +0.285 ns (route)
hold at ff, extracted       +0.023 ns (final)   -                   +0.021 ns (route)
setup at ss, placed         -                   +1.273 ns           +0.310 ns (reads
                                                                    at the budget)
worst read budget, func     not measured        -1.456 ns           +0.324 ns (route)
die                         2825.78 x 1884.96   2826.24 x 1884.96   2825.78 x 1884.96
pins as released            -                   273 of 273          273 of 273
==========================  ==================  ==================  ==================

ECO stage
---------

The first ECO round found 2 slew violations, resized one cell, and then
failed its placement check::

    [WARNING DPL-0011] Padding check failed (1).
     u_carrier/u_delay/delay_bank/macro_12454
    [ERROR DPL-0033] detailed placement checks failed.

macro_12454 is a conb_1 tie cell. In the routed database an antenna diode
(ANTENNA_3797), placed by the route stage's last antenna rounds, abuts its
west edge, inside the site that the tie cell's padding keeps free (run r33's
route.odb). The ECO locks every cell it did not change, so its legalization
cannot move either. Giving the ECO's new and resized cells a padding of their
own did not help, since neither cell is one of them, and was not kept. The
ECO now finds antenna diodes inside a tie cell's padding and places them
again with its new and resized cells, rerouting their nets (51fa9b2).
Restarted on the same routed database, the first round found the one diode,
passed its placement check and routed 6 nets again to 0 violations. The
second round changed nothing. The ECO stage's extraction check then read::

    extracted, slow max: worst slack 0.287 ns, tns 0.000 ns
    extracted, fast min: worst slack 0.020 ns, tns 0.000 ns
    Error: extract.tcl, 53 ECO stage leaves violations: 23 electrical violations

The 23 are the SCE pins of table_capture1[0] to [22], 0.76 to 0.78 ns
against the 0.75 ns slew limit at ss: scan_enable's branch to the new
capture registers beside mask_bank1's north edge. One buf_16 (load_slew12996)
drove all 32 of those pins from about 420 um south of them, through 0.19 pF
of wire, and the ECO rounds' repair_design, which sizes drivers but buffers
no routed net, found the driver at its largest size and changed nothing.
The stage's eco.odb, which the failed check left in place, was deleted by
hand; flow/finish.mk now removes it itself (de60271).

The ECO now gives each net with a pin still over the limit one buf_8 at the
centre of its violating pins, taking the loads nearer that centre than the
driver (de60271). Run again from the same routed database with 12 threads,
the first round buffered that net (32 loads), placed the one diode again and
routed 8 nets to 0 violations and 0 antenna violations; its extraction showed
no electrical violation, the second round changed nothing, and the stage's
check passed::

    extracted, slow max: worst slack 0.287 ns, tns 0.000 ns
    extracted, fast min: worst slack 0.020 ns, tns 0.000 ns
    ECO stage leaves no violation

The route stage's own antenna rounds still set diodes without regard to the
tie cells' padding; the ECO places such diodes again.

Final layout and sign-off
-------------------------

``make views THREADS=12`` then wrote the final database, GDS and hand-off
views from that ECO database, and ``make -j4 signoff SIGNOFF_ARGS=--record
THREADS=3`` ran the project's own checks and every signoff check on them, at
2a6c106 (flow as at de60271, documents changed since). The own checks all
passed: no 512x32 macro, the released netlist, four-state, the floorplan and
scan chains on the final database (die 2825.8 x 1885.0 um, 45.5%, chains of
997 998 998 997 998 998 998 440 flops), clock slew (worst 0.393 ns at ss on
14,291 clock-tree pins), clock skew (0.465 ns at ss, 0.279 at tt, 0.193 at
ff, against 0.5), the read budget, the views and the pin order (273 pins at
their release 1.0 positions). The verdict::

    SIGNOFF PASS cluny_ntx: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures, now in runs/signoff.csv: setup +0.289 ns at ss, hold +0.020 ns
at ff (both modes), 59,739 synthesized cells, 114.7 mW at tt on the
workload, wire 2,955 mm, 0 DRC violations (the kit's deck, 236 rules), LVS
passed on 498,089 instances, IR drop 0.36% on VDD and 0.33% on VSS, port
skew 0.180 ns on clk_core and 0.167 ns on clk_ring at ss, clock slew
115.1 ps at tt on 7,424 pins. The whole ``make signoff`` took 71 minutes, the
kit's DRC deck about 40 of them.

Against release 1.0 (r17): setup +0.289 against +0.115 ns, hold +0.020
against +0.023 ns, clock skew at ss 0.465 against 0.377 ns, power 114.7
against 110.9 mW, cell area 603,410 against 596,267 um2 (the per-bank
capture registers and the ECO's buffer among the additions).

Read budget on the final layout (``make sram-read-budget``, final.odb with
the views' slow SPEF, func mode at ss; the shift mode's worst is +19.073 ns
at delay_bank dout1). Columns as in the table above:

==================================  ===================================  ==========  ==========  ==========
read port                           capture register                     slack (ns)  arc (ns)    budget (ns)
==================================  ===================================  ==========  ==========  ==========
u_carrier/u_delay/delay_bank dout1  u_carrier/u_delay/out_data[17]       3.239       0.384       0.323
u_carrier/u_mask/mask_bank0 dout0   u_carrier/u_mask/table_capture0[31]  4.667       0.393       1.760
u_carrier/u_mask/mask_bank0 dout1   u_carrier/u_mask/capture0[25]        4.421       0.384       1.505
u_carrier/u_mask/mask_bank1 dout0   u_carrier/u_mask/table_capture1[20]  4.753       0.402       1.855
u_carrier/u_mask/mask_bank1 dout1   u_carrier/u_mask/capture1[28]        4.503       0.387       1.590
u_engine/coef_bank0 dout0           u_engine/rw_coefficient[11]          4.879       0.398       1.977
u_engine/coef_bank0 dout1           u_engine/read_coefficient[23]        4.654       0.385       1.739
u_engine/coef_bank1 dout0           u_engine/rw_coefficient[28]          4.633       0.424       1.757
u_engine/coef_bank1 dout1           u_engine/read_coefficient[47]        4.778       0.382       1.860
u_engine/coef_bank2 dout0           u_engine/rw_coefficient[67]          4.760       0.393       1.853
u_engine/coef_bank2 dout1           u_engine/read_coefficient[52]        4.631       0.391       1.722
u_engine/coef_bank3 dout0           u_engine/rw_coefficient[85]          4.786       0.379       1.865
u_engine/coef_bank3 dout1           u_engine/read_coefficient[76]        4.608       0.385       1.693
u_window/tail_bank0 dout1           u_window/tail_hold[2]                3.887       0.383       0.970
u_window/tail_bank1 dout1           u_window/tail_hold[35]               3.780       0.397       0.877
==================================  ===================================  ==========  ==========  ==========

Every read port meets the 3.3 ns budget, the worst by 0.323 ns at
delay_bank's dout1. ``make picture`` drew doc/layout.png from this GDS and
doc/floorplan.png from this run's placement.

Release run
-----------

``signoff run signoff/cluny_ntx.toml --release`` from a07f9ab, the commit
that records the sign-off's figures, judged the same build::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cluny_ntx: 31 passed; not applicable: frozen, rebuilt, levels

Nothing was open. It took 71 minutes. Beside it, .ci/run passed on a clean
clone of a07f9ab with an empty HOME in 2,038 s (r35), its placement at
+0.310 ns setup and +0.056 ns hold, equal to r34's.
