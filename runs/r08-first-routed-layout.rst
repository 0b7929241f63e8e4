r08: first routed layout
========================

`make route` from commit 42a0feb (8 threads), then the extraction, the two
ECO rounds, the final stage and the views on the routed database (`make views`
with route.odb held as built, since only their own scripts had changed). The
rounds ran the repair of commit b398c2f, which flow/eco.tcl holds again at
6da137e after the experiments below; the second round already read its input
and SPEF from the environment as the committed Makefile does.

Global-route overflow
---------------------

r05 and r06 overflowed by 92 and 102 only in the grid-cell rows that hold the
macros' top edges. The router takes the upward capacity from every grid cell
that a macro covers in part, and gives back one track for each pin on that
edge. Cells placed in the rest of such a cell (the macro covered 1.5 um of the
6.9 um row, the halo 2 um, and one cell row still fitted) competed for those
tracks. The report's nets were the macro pins' nets and buffer nets beside
them, with capacities of 0 to 3:

::

    violation type: Vertical congestion
        srcs: net:u_engine/_301_ net:u_engine/coef_bank3/net11134
        comment: capacity:0 usage:2 overflow:2
        bbox = (938.4000, 1697.4000) - (945.3000, 1704.3000) on Layer -

A global route of r06's tree with every macro moved 1.7 um down, so that each
top edge lay 0.2 um below a grid line and the partly covered cell held only
the pins, finished with no overflow in 24 s. The floorplan now places the top
edges there. In r08 the global route had no overflow on any layer:

::

    met2            572631        150863           26.35%             0 /  0 /  0
    met4            388580         38013            9.78%             0 /  0 /  0
    Total          2100959        412196           19.62%             0 /  0 /  0

Clock tree
----------

Each SRAM clock pin now has a clkbuf_16 of its own, driven from the input net
of the nearest ungated leaf, and each clock port a clkbuf_16 beside its pin.
On r06's placement this took the clk_core arrivals from 4.157 to 5.393 ns to
3.604 to 4.617 ns at the slow corner, because the root no longer sees 800 um
of port wire (about 1.1 ns of slew before).

An extra buffer ahead of each clock gate, tried on the same database, moved
the gated registers 0.35 ns later. On r08's placement the gated registers
already arrive with the ungated ones (means 3.98 to 4.07 ns against 3.88 ns),
so the buffer would have pulled the mean away from the port registers, and it
was not added.

==============================  =============  ==============
clk_core at the slow corner     r06            r08
==============================  =============  ==============
register arrival                4.157-5.393    3.285-4.187
largest SRAM clock offset       0.891 ns       0.696 ns
setup WNS after repair          +0.779 ns      +0.641 ns
hold WNS (fast) after repair    +0.049 ns      +0.052 ns
==============================  =============  ==============

Routing
-------

Detailed routing took 26 minutes and ended with no violation; three rounds
of diode insertion took the antenna violations from 151 nets to 10, 1 and 0.
Signal wire 2.92 m, 484,141 vias, nothing on met5.

The diodes load some nets heavily (up to 15 on one net), and 521 pins then
broke the SDC's 0.75 ns slew limit. The ECO stage mends them: it reads max
and min RC SPEF from the kit's extraction rules, repairs design and timing
with locked neighbors, and routes the touched nets again.

==========================  ============  ============  ============
stage                       slow setup    fast hold     method
==========================  ============  ============  ============
global route, repaired      +0.044        +0.039        estimated
routed                      +0.245        +0.020        typical RC
routed                      -0.019        +0.027        max/min RC
ECO, before routing         +0.067        +0.040        max/min RC
==========================  ============  ============  ============

The first two ECO rounds (flow/eco.tcl of b398c2f) ended at +0.212 ns setup
and +0.034 ns hold with extracted max and min RC, routed with no violation and
no antenna net.

Sign-off run r08a
-----------------

`signoff run` on that layout, before anything was recorded (build/signoff_r08a):

::

    FAIL  electrical   9 of 19 items passed, 214 s
            fail slew/func/ss_100C_1v60: 39 pins over; worst ANTENNA_5519/DIODE 2.554 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 3 pins over; worst wire14506/X 138.6 fF (at most 81.49)
    FAIL  clocks       14 of 16 items passed, 356 s
            fail slew/func/tt_025C_1v80: 365.38 ps (at most 150), u_engine/rw_write[0]$_DFF_PN0_/CLK; 7 of 7415 pins over
    FAIL  rtl          6 of 7 items passed, 493 s
            fail random: 24 differences from the RTL in 64 random runs of 20000 cycles:
            u_engine.coef_bank3.macro/addr0[0] in cycle 0 ...
    ERROR faults       4 of 5 items passed, 241 s
            error turned_macro: the command fails without the fault: Error: check_floorplan.tcl, 226 Invalid method.
    SIGNOFF FAIL cluny_ntx (not signed off): 26 passed; failed: rtl, clocks, electrical, faults, record

Everything else passed, DRC (kit deck, 25 minutes), LVS, IR drop (0.35%),
slack in both modes at all three corners (+0.209 ns setup, +0.034 ns hold)
and port skew (0.334 ns on clk_core against 0.5, 0.479 ns on clk_ring
against 1.5) among it.

* The slew misses sit on nets that the second round rerouted: its repair put
  a clkbuf_1 as a long-wire buffer on a net that it timed without wires
  (139 fF once routed), and its antenna repair then added diodes to long nets.
* Seven registers and several SRAM clock pins at the far end of long leaf
  wires have more than 150 ps of clock slew at the typical corner.
* The floorplan check stopped on routed wires (dbWire has no getShapes); it
  now decodes them, and passes on this layout at 46.2% utilization.
* The rtl difference lies in cycle 0 of random starts only. The final netlist
  is proved equal to the synthesized one, the bench passes on both netlists
  from random starts, and the SRAM address pins are driven through buffers
  from the rw_address registers as in the RTL. Its cause is not found.

ECO rounds 3 to 5 (not kept)
----------------------------

Three more rounds ran on the second round's database, each on SPEF extracted
from its input. Round 3 left out clkbuf_1 and buf_1 and repaired with 30%
slew and 20% capacitance margins. Round 4 also gave each clock sink over
0.25 ns of slew at the slow corner a clkbuf_8 of its own and left out
long-wire buffers. Round 5 was to repair round 4's hold.

=====  ===================  =============  ============  ===================
round  changed, rerouted    slow setup     fast hold     pins over a limit
=====  ===================  =============  ============  ===================
2      kept as final        +0.212         +0.034        42
3      1,046 cells, 2,930   +0.093         -0.032        246
4      200 cells, 455       +0.296         -0.124        103
5      stopped              -              -             -
=====  ===================  =============  ============  ===================

Round 3's many resized cells and long-wire buffers, again timed without
wires, left more slew misses than they mended. Round 4 buffered 15 clock
sinks, but the sinks' leaf and trunk nets (one of them clknet_1_1_0_clk_core)
were rerouted with them, which moved whole branches of the tree and broke
hold at 126 endpoints. Round 5 stopped in legalization on the padding of a
conb_1 tie cell beside coef_bank0 (DPL-0011). The final layout is therefore
round 2's, and its misses stand in signoff/pending.

What the rounds show for the next run: the clock sinks want their buffers
in the clock tree stage, before routing, and slew wants its margin at global
routing, where new nets are timed with their routes; an ECO on the routed
database should touch no clock net and add no net that it cannot time.

Sign-off run r08b
-----------------

`signoff run signoff/cluny_ntx.toml -j 12 --record` at commit 6da137e on the
same final layout (round 2), with the fixed floorplan check and the pending
rows (build/signoff_r08b, 38 minutes):

::

    OPEN  electrical   9 of 19 items passed, 238 s
    PASS  slack        45 of 45 items passed, 242 s
    OPEN  clocks       14 of 16 items passed, 411 s
    OPEN  rtl          6 of 7 items passed, 565 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  lvs          10 of 10 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  faults       5 of 5 items passed, 265 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cluny_ntx (not signed off): 27 passed; open: rtl, clocks, electrical

=======================  =====================
figure                   r08b
=======================  =====================
setup slack (func, ss)   +0.209 ns
hold slack (func, ff)    +0.034 ns
port skew (ss)           0.334 ns clk_core, 0.479 ns clk_ring
clock latency (ss)       3.60 ns
clock skew               0.964 ns
power                    107.1 mW (81.7 in the SRAMs)
IR drop                  0.35% (6.2 mV)
wire                     2.92 m
placed cells             71,120
utilization (own check)  46.2%
=======================  =====================

The project's own checks passed on the same layout: no 512x32 macro in the
synthesized or final netlist, the floorplan check (outline, 46.2%, macros,
pins, layers, eight chains), the scan shift check on the final netlist
(8 chains, 7,415 flops), the four-state check and the clock-tree slew check
(worst 0.601 ns at ss against 0.75, 9,479 pins, both modes, three corners).
