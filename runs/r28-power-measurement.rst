r28: release 1.0's power by macro port, clock tree and unit
===========================================================

Release 1.0 reads 110.85 mW at tt on the bench's workload run. The low-power
budget (specification, Low-power implementation) split that figure from
estimates, so we measured each macro port's activity in a gate-level run
and split the sign-off power by macro port, clock-tree kind, unit and cell
kind. All inputs are from release 1.0's sign-off run r22 at commit 07d2e7a:
its final netlist, its per-instance power at tt, its activity annotation of
the workload run and its report.

What was run:

* ``GATED=0 scripts/macro_clock_check.sh build/final/final.v`` on r22's
  final netlist with the release bench. It builds the netlist with
  Liberty-derived cell models and a counting SRAM model
  (scripts/macro_clock_count_sram.sv) in Verilator, and runs the workload.
  The build took 132 s at three threads and the run 3 s. It ended
  ``MACRO CLOCK CHECK PASS``, and the bench passed.
* ``python3 scripts/power_breakdown.py`` on r22's sign-off folder, its
  final netlist, the tt Liberty and the counts above (8 s).
* The check in its gated mode on the low-power copy, synthesized by ``make
  lp-synth`` (1 min), with ``DESIGN=build/lp/design.json GATED=1``. It
  passed on the synthesized database and on the hierarchical netlist, each
  in under 3 minutes. With ``tests/faults/bypass_macro_gate.py`` applied to a
  copy of that netlist, the bench still passed and the check failed::

    MACRO CLOCK CHECK FAIL: u_engine/coef_bank0/macro clk1: 73126 clock edges, 320 of them selected, in 320 selected cycles

  In the gated mode on release 1.0's netlist it failed on all 16 ports
  that should be gated, as it must.

Port activity
-------------

The workload run lasts 73,126 clk_core cycles (914 us), and sign-off
averages its power over all of them. delay_bank works in 8,320 of those
cycles, which carry the frame's traffic. The rest is reset and the 857
ring writes that configure the case, so every port is idle in most of the
run, delay_bank included. A port is selected in a cycle when its chip
select is low at the rising edge of clk_core. In release 1.0 every port
sees all 73,126 edges.

============================  =============  ===========  =============  ===========
macro                         clk0 selected  clk0 duty %  clk1 selected  clk1 duty %
============================  =============  ===========  =============  ===========
u_carrier/u_mask/mask_bank0   256            0.35         1,026          1.40
u_carrier/u_mask/mask_bank1   256            0.35         1,024          1.40
u_engine/coef_bank0 to 3      80             0.11         320            0.44
u_window/tail_bank0, 1        744            1.02         744            1.02
u_carrier/u_delay/delay_bank  8,320          11.38        8,320          11.38
============================  =============  ===========  =============  ===========

The duties of the 16 ports to be gated add up to 9.76%. The plan's
expectations counted the cycles of a symbol in traffic. Over the 8,320
cycles in which delay_bank works, the counts give 12.3% for each mask read
port, 3.8% for each coefficient read port and 8.9% for each tail port.

Where the power goes
--------------------

The instances add up to 56.85 mW, and sign-off adds 6 mW for each macro,
which gives the total of 110.85 mW. Each macro's internal power is 3.069
mW. That is its two clock pins at every edge, so one port at full activity
costs 1.534 mW.

========================================  =====  ======  ===================================================================
clock tree kind                           cells  mW      cells by kind
========================================  =====  ======  ===================================================================
tree builder buffers                      1,052  10.794  clkbuf_16
route stage leaf pads (clock_touch)       943    2.003   841 clkbuf_2, 102 clkdlybuf4s15
SRAM branch buffers (branch_clkbuf)       78     1.267   clkbuf_8
tree stage leaf pads (clock_pad)          987    1.224   482 clkbuf_2, 292 clkdlybuf4s15, 211 clkdlybuf4s25, 2 clkdlybuf4s50
trunk register leaf buffers (clock_leaf)  77     0.219   clkbuf_8
clock gates                               4      0.009   sdlclkp_4
total                                     3,141  15.515
========================================  =====  ======  ===================================================================

Of the clock cells, 1.229 mW sit on branches whose only sinks are clock
pins of the 16 ports to be gated. They would stop behind the gates.

The register clock pins are part of the registers' internal power, and
sign-off does not report them apart. We estimated them as each register's
clock transitions in sign-off's activity annotation times the Liberty's
energy of one rise and one fall of its CLK pin at 87 ps (0.040 pJ for
sdfxtp, 0.047 for sdfrtp, 0.049 for sedfxtp). For a register whose data
never moves, the estimate equals its internal power to within 0.2%, and it
exceeds no register's internal power by more than that. The clock pins
take 11.98 of the registers' 12.41 mW.

=====================  =========  =============  ========
register clock         registers  clock pins mW  total mW
=====================  =========  =============  ========
clk_core, every cycle  2,967      11.476         11.819
clk_ring, every cycle  440        0.377          0.409
gated clocks           3,984      0.129          0.181
=====================  =========  =============  ========

============  =========  =====  =============  ===========  ========
unit          registers  mW     clock pins mW  logic cells  logic mW
============  =========  =====  =============  ===========  ========
u_engine      3,617      4.343  4.257          25,231       0.126
u_window      1,485      3.667  3.472          17,382       0.359
u_carrier     788        3.098  2.990          8,177        0.317
u_registers   1,057      0.878  0.871          3,858        0.015
u_ring        436        0.405  0.374          552          0.039
u_core_reset  4          0.014  0.014          10           0.000
u_ring_reset  4          0.003  0.003          10           0.000
top level     0          0      0              2,533        0.362
============  =========  =====  =============  ===========  ========

The logic cells leave out fill, tap and antenna cells. The top level
holds the placement, port and SRAM input buffers. By cell kind, sedfxtp
(4,873 cells) takes 10.08 mW, sdfrtp 1.32, sdfxtp 0.98 and the buffers
0.69. No other logic kind reaches 0.25 mW.

Budget
------

With the 16 macro gates, each gated port costs its duty times 1.534 mW.
Its branch cells run for the same share, and each new gate draws what the
four gates of 1.0 draw. Registers and logic are taken as in 1.0.

=======================================  =========  ========  =================
part (mW at tt, workload)                1.0 (r22)  plan      macro gates alone
=======================================  =========  ========  =================
macro estimate, 9 x 6 mW                 54.00      54.0      54.00
macro clock pins, leakage and switching  27.71      about 5   3.31
clock tree and gates                     15.52      about 12  14.32
registers and logic                      13.63      about 14  13.63
total                                    110.85     about 85  85.26
=======================================  =========  ========  =================

The macro gates alone bring the estimate to 85.3 mW, so the 90 mW limit can
be met by gating alone, with 4.7 mW of margin and no change to the clock
tree. Of the 3.31 mW of macro pins left, 3.07 mW is delay_bank's two
ungated ports. delay_bank idles in 88.6% of the workload run, so gating it
as well would save another 2.72 mW on this workload. The largest share
left is the 2,967 registers clocked in every clk_core cycle, with 11.5 mW
on their clock pins. Of those, 2,414 are sedfxtp enable flops, and 2,738
are in u_engine (1,069), u_window (881) and u_carrier (788). The shorter tree would remove some of the 3.23 mW
of leaf pads.

Decision
--------

The specification gates a macro port when the measurement shows it mostly
idle. On this workload that holds for delay_bank as well, which idles in
88.6% of the run, and in a meter the transmitter waits between frames far
more often than it sends. Release 2.0 therefore gates all 18 ports. In
sustained traffic delay_bank's gates open in every cycle and cost only
their own power. The estimate falls to about 82.5 mW (85.26 less 2.72).

Not checked
-----------

* The budget is an estimate. The macro figures rest on the SRAM's
  typical-only Liberty and sign-off's fixed 6 mW. The new gates, the
  branches behind them and any enable computed a cycle ahead are scaled
  from release 1.0, not measured.
* The duty is that of the bench's one workload run, and 88.6% of that run
  is reset and configuration over the ring. With more traffic for each configuration,
  every port's duty, and delay_bank's most of all, would rise.
* The gated check ran on the synthesized low-power netlist only. No
  low-power layout existed yet, so the check on its final netlist and the
  low-power design's sign-off power are still to be run.
