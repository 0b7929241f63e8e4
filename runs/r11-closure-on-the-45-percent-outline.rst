r11 and r12: closure runs on the 45% outline
============================================

Run r11 is the first full flow on the 45% outline from the RTL with one table
address register (commit dea1c1a), at eight threads. Run r12 took r11's
placement and built the tree again with the padding of commit c7cb240. Both
were routed. Their ECO stage stopped on a pin without access, and r12s signed
off r12's routed database without that stage. The RTL change, the outline and
the clock tree were judged on these runs.

Synthesis, outline and placement
--------------------------------

Synthesis gave 59,744 cells (r08: 59,819), 75 fewer since the 24 copies of
the table address are gone. The floorplan log reads::

  cells 440070 um2, macros 1716413 um2, die 2825.78 x 1884.96 um

That is 5,326,563 um2 and 1.499 wide for each unit of height. Placement ended
at 44% with +1.221 ns of setup slack on placement parasitics and no hold
buffer.

Clock tree
----------

============================  ===============  ===============  ===============
figure (slow corner, placed)  r08              r11              r12
============================  ===============  ===============  ===============
register arrivals, ss         3.285-4.187 ns   4.387-4.994 ns   4.482-4.828 ns
register arrivals, ff         1.207-1.509 ns   1.527-1.817 ns   1.578-1.740 ns
SRAM pin off its target       0.696 ns         0.263 ns         0.175 ns
worst sink slew, ss           not reported     0.259 ns         0.130 ns
hold buffers at the tree      119              228              100
setup slack after the tree    +0.641 ns        +0.421 ns        +0.355 ns
============================  ===============  ===============  ===============

r08's SRAM figure is against the registers within 150 um, r11's and r12's
against the registers that launch into or capture from each port.

A first r11 tree gave the registers that the builder had left on trunk nets
one clkbuf_4 leaf each. One such leaf spanned 340 um, and its far register
read 0.718 ns of slew at ss, so that tree was built again with clkbuf_16
leaves (the r11 row above). In r11 the late end still came from padded
mac_clk leaves: the pad table jumped from clkdlybuf4s25 (0.52 ns) to
clkdlybuf4s50, and leaves that needed 0.6 to 0.8 ns overshot. r12 chose from
seven cells and pairs, in steps of at most 0.16 ns, with effects measured
after every pass, and split the trunk registers by 60 um squares::

  padding pass 1: leaves from 4.351 to 4.750 ns, 827 padded, 164 changed
  padding pass 2: leaves from 4.461 to 4.763 ns, 830 padded, 116 changed
  padding pass 3: leaves from 4.463 to 4.733 ns, 832 padded, 80 changed

Routing
-------

================================  ===================  ===================
figure                            r11                  r12
================================  ===================  ===================
global route, after repair, ss    +0.027 ns            -0.070 ns (TNS -0.138)
detailed route violations         0                    0
antenna nets left                 9                    6
extracted (typical RC), ss setup  +0.376 ns            +0.290 ns
extracted (typical RC), ff hold   +0.049 ns            +0.033 ns
slew and capacitance misses       9 and 1              95 lines
================================  ===================  ===================

The misses after routing are on long nets into SRAM address and data pins and
on the antenna diodes of those nets, where global routing's estimate came out
short of the routed wire.

ECO stage
---------

Both runs stopped in the first ECO round, on the same pin, after the repair
had changed 40 and 39 cells and freed 82 and 81 nets::

  [ERROR DRT-1231] Pin u_window/u_position/armed$_DFFE_PN0P_/RESET_B does not have access point

The reset net of that flop was among the nets laid afresh, and the wires of
the nets around it, left in place, blocked every access point. flow/eco.tcl
now catches the message, frees the signal nets of the cells within 3 um of
the pin and routes again. In r12 the router then laid the whole design afresh
(``Number of violations = 36202`` in its first pass, as in a full route) and
stalled at 424 violations through all 64 passes and the three diode rounds.
The round still wrote its database, whose extraction read +0.110 ns of setup
and +0.042 ns of hold slack, with 250 electrical misses left. r12's ECO stage
is a failed run. It was stopped in its second round, and r11's ECO stage was
stopped to give r12 the cores.

Sign-off of the routed database (r12s)
--------------------------------------

r12s copied r12's routed database in place of the ECO stage's result and ran
fill, GDS, the views, the own checks and signoff on it (``signoff run
signoff/cluny_ntx.toml --record -j 6``, with the pending list of r08b). It
ended::

  SIGNOFF FAIL cluny_ntx (not signed off): 25 passed; failed: rtl, antenna, clocks, electrical, faults

* rtl passed its random comparison, so its pending row had nothing to match.
  The RTL change removed the cause.
* clocks passed its slew item (86.5 ps at tt against 150, 0 of 7,391 pins
  over), so its pending row had nothing to match either.
* electrical: 236 pins over 0.75 ns at ss, worst 1.081 ns at
  mask_bank1 addr1[3]; no capacitance miss.
* antenna: 6 nets into SRAM address pins, worst ratio 24,879 for 18,971.
* faults: slow_sram_clock's command, ``make clock-skew``, fails without the
  fault, because the own skew check reads 0.592 ns at ss against 0.5.

Setup at ss was +0.103 ns, hold at ff +0.042 ns, port skew 0.199 ns on
clk_core, IR drop 0.35% at 109.3 mW, DRC and LVS clean, utilization 45.3%.
The own checks passed except clock skew::

  slow   ss_100C_1v60      0.592    0.460    0.570    0.416    0.592  -0.225 at u_window/tail_bank1/macro/clk1
  typ    tt_025C_1v80      0.309    0.255    0.309    0.252    0.323  -0.139 at u_window/tail_bank1/macro/clk1
  fast   ff_n40C_1v95      0.205    0.162    0.205    0.176    0.222  -0.102 at u_window/tail_bank1/macro/clk1

(columns: registers, ungated, gated, SRAM, all, worst SRAM offset). The tree
spread 0.346 ns at ss on placement parasitics, so 0.25 ns came with the
routed wires. The latest registers sit in the list gate's branch
(u_registers/gain[50]) and the earliest on ungated leaves of the register
file.

What comes next
---------------

* The ECO stage must route only what it changed. Freeing a reset net of high
  fanout exposed the pin access problem; keeping such nets out of the repair,
  or repairing their drivers by size alone, avoids it.
* Slew on the SRAM input nets must be met at global route with a larger
  margin on those nets, since their routed wire ran well beyond the estimate.
* The tree's spread must be met on routed wires, by balancing with the
  extracted arrivals rather than placement estimates.

Records lost
------------

r11's tree and routing logs were overwritten when make was run on its build
folder after the tree scripts had changed: make rebuilt the tree with the
newer scripts and started routing again before it was stopped. The r11
figures above were read from those logs while the run was going. Its routed
database was kept, and the ECO stage was run on it with make's ``-o``.
