r15: route-stage trials on r12's tree
=====================================

Run r15 ran the routing stage (flow/route.tcl) on r12's clock-tree database,
at six threads, to try two changes before a full run: a buffer beside every
SRAM input pin, and a touch-up of the leaf clock arrivals on global-route
parasitics. Four trials stopped before detailed routing; each is listed with
the tool's own line, the cause and what changed. The same script then ran in
r16 on a tree equal to r12's, so r15 was stopped after the touch-up of its
last trial.

Causes read from r12
--------------------

Slew and antenna. The r12s sign-off failed 236 slew pins at ss and 6 antenna
nets. A scratch session on r12's routed database with its SPEF listed the
worst nets::

  u_carrier/u_mask/mask_bank1/macro/addr1[3] driver=(... sky130_fd_sc_hd__buf_4 ...) loads=60 diodes=58
  u_carrier/u_mask/mask_bank1/macro/din0[29] driver=(... sky130_fd_sc_hd__buf_12 ...) loads=90 diodes=88
  u_carrier/u_mask/mask_bank0/macro/addr1[2] driver=(... sky130_fd_sc_hd__buf_12 ...) loads=90 diodes=88

The route log of r12 counts 2,473 + 771 + 436 + 336 + 321 diodes in the
global-route rounds and 879 + 221 in the rounds after detailed routing. The
remaining antenna nets all end on an SRAM input pin on met4, for example::

  Pin:   u_carrier/u_mask/mask_bank1/macro/din0[28] (sky130_sram_1kbyte_1rw1r_32x256_8)
    Layer: met4
      Partial area ratio: 24310.27
      Required ratio: 19327.04 (Side area) (VIOLATED)

The SRAM input pins have a gate area of 0.06 um2 in the run-time LEF, so a long
wire straight into one needs dozens of diodes, and their load broke the slew
limit. The routing stage now puts a sky130_fd_sc_hd__buf_4 (gate area
0.2475 um2) 6 um outside the macro edge beside each input pin and holds the
short net between them. In r15 the stage counted 427 pins, but insert_buffer
-load_pins had changed only 27 of them, without a message; that was found in
r16's global-route database, and the stage now makes the buffers in the
database (commit 43fad84), which a scratch session confirmed on all 427 pins.

Clock skew. Register arrivals at ss were dumped for every clock pin from
r12's tree database (placement parasitics), from its global-route database
(global-route parasitics) and from r12s's final database with the slow SPEF:

==================  ==============  ==============  =================
parasitics          earliest (ns)   latest (ns)     spread (ns)
==================  ==============  ==============  =================
placement           4.482           4.828           0.346
global route        4.209           4.727           0.518
extracted (SPEF)    4.129           4.722           0.592
==================  ==============  ==============  =================

Against the extracted arrival, the global-route estimate differs by a
standard deviation of 0.045 ns (correlation 0.90), the placement estimate by
0.068 ns (0.77). The latest register, u_registers/gain[50], sits behind a
leaf that the tree stage had padded with a clkdlybuf4s15_1 (0.455 ns in its
extracted clock path), because that leaf was early on placement parasitics.
The touch-up therefore runs on global-route parasitics and can make pads
smaller as well as add them.

ECO stop. In r12's first ECO round the repair (slew and capacitance with a
10% margin) resized 21 cells and inserted 18 buffers in 57 nets, 81 nets lost
their wires, and the router stopped with DRT-1231 at the RESET_B pin of
u_window/u_position/armed. Whether that pin's net was among the 81 was not
checked. No new or moved cell stands within 4 um of the flop in the ECO's
database, so a new neighbour did not block the pin. The same comparison showed that the ECO had released the
tap cells from LOCKED to PLACED. The ECO stage now repairs slew and
capacitance without margin, so that it touches only nets that break a limit,
and releases only the cells that it locked.

Trials
------

1. Touch-up cells made inside an incremental global route, one target below
   the latest register (commit 02a7527). Two passes, then the repair
   stopped::

     clock touch-up after pass 1: 925 leaves from 4.310 to 4.722 ns, latest register 4.722 ns
     clock touch-up after pass 2: 925 leaves from 4.209 to 4.722 ns, latest register 4.722 ns
     [ERROR EST-0104] inconsistent parasitics state

2. Cells made before the incremental global route, which wrapped only
   legalization (commit 1fe962b)::

     Signal 11 received
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin

3. A full global route after each pass (commit 7a996ea). The passes ran and
   the repair stopped again with EST-0104. The spread after two passes was
   4.280 to 4.732 ns: adding delay alone could not reach the late leaves.

4. A probe on the same tree isolated EST-0104: a global route and its estimate
   followed by repair_design ran; three delay cells made in the database,
   legalization, a global route and the global-route estimate stopped the
   repair with EST-0104; an estimate on placement parasitics before the
   global-route one let the repair run. insert_buffer in place of the
   database calls stopped with signal 8 in dpl::Opendp::pointOffMacro. The
   stage now makes and swaps the cells in the database and estimates on
   placement, then on global route, after each pass (commit e41afac).

Result of the last trial, identical in r16::

  clock touch-up before: 925 leaves from 4.195 to 4.722 ns
  clock touch-up floor 4.576 ns (arrival 4.576 ns) at clkbuf_leaf_218_clk_core_regs
  clock touch-up target 4.576 ns
  clock touch-up pass 1: 742 delay cells added, 0 made smaller
  clock touch-up after pass 1: 925 leaves from 4.351 to 4.789 ns
  clock touch-up pass 2: 132 delay cells added, 24 made smaller
  clock touch-up after pass 2: 925 leaves from 4.483 to 4.745 ns

The leaf spread on global-route parasitics went from 0.527 to 0.262 ns.
