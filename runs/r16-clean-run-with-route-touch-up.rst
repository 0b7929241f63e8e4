r16: clean-checkout run with SRAM input buffers and the clock touch-up
=====================================================================

Run r16 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
with build/ a link to an empty folder. The routing and ECO scripts changed
while it ran, so its stages come from these commits; the files that each
stage reads did not change after it:

=====================  ==========  ===========================================
stages                 commit      note
=====================  ==========  ===========================================
synthesis to the tree  02a7527     the tree equals r12's (same figures)
routing                43fad84     after three stopped attempts, listed below
ECO, final, views      1d6637f     after one stopped attempt, listed below
own checks, sign-off   70e6622     signoff/pending emptied
=====================  ==========  ===========================================

Stopped attempts
----------------

* Routing at 02a7527 was stopped by hand when r15's first trial of the same
  script had stopped with EST-0104.
* Routing at 7a996ea stopped with ``[ERROR EST-0104] inconsistent parasitics
  state`` in the repair after the touch-up (r15, trial 3).
* Routing at e41afac ran the touch-up and the repair, and was stopped by hand
  once its global-route database showed that only 27 of the 427 SRAM input
  pins had a buffer (insert_buffer -load_pins had left the rest without a
  message) and that 27 pins broke the slew limit on diode-laden nets.
* The ECO at df09913 repaired one hold endpoint at +0.023 ns (margin
  0.03 ns), and the router stopped::

    [ERROR DRT-1231] Pin u_registers/rolloff\[3\]$_DFFE_PN0P_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_window/u_position/armed$_DFFE_PN0P_/RESET_B does not have access point
    ECO: 33 nets around u_registers/rolloff\[3\]$_DFFE_PN0P_/RESET_B laid afresh
    [INFO DRT-0199]   Number of violations = 35971.

  The retry routed the whole design again, as in r12, and was stopped by
  hand. The ECO now repairs only what breaks a limit, and stops instead of
  retrying.

Routing (43fad84)
-----------------

All 427 SRAM input pins got their buffer. The clock touch-up on global-route
parasitics::

  clock touch-up before: 925 leaves from 4.195 to 4.717 ns
  clock touch-up target 4.603 ns
  clock touch-up pass 1: 783 delay cells added, 0 made smaller
  clock touch-up after pass 1: 925 leaves from 4.331 to 4.803 ns
  clock touch-up pass 2: 160 delay cells added, 7 made smaller
  clock touch-up after pass 2: 925 leaves from 4.497 to 4.769 ns

Global-route repair resized 876 cells, inserted 232 buffers and 22 hold
buffers. Diode rounds inserted 2,160, 550, 226, 38 and 12 diodes; the second
slew repair then found 57 slew and 12 capacitance misses (14 buffers), and
the last rounds left 0 antenna nets at global route (r12: 20). Global route
ended at +0.081 ns setup (ss) and +0.035 ns hold (ff) on global-route
parasitics.

Detailed routing ended with 0 violations in 27 iterations. 122 nets broke an
antenna rule (r12: 149); two diode rounds of 317 and 51 diodes left 0 (r12: 6
after three). In all about 3,370 diodes, against about 5,400 in r12. The stage
ran from 10:02 to 10:55.

================================  ===============  ===============
figure                            r12              r16
================================  ===============  ===============
route stage, ss setup (typ RC)    +0.290 ns        +0.421 ns
route stage, ff hold (typ RC)     +0.033 ns        +0.008 ns
slew, capacitance misses (route)  listed (1.00 ns) 0
antenna nets after routing        6                0
max-RC extraction, ss setup       +0.103 ns        +0.116 ns
min-RC extraction, ff hold        +0.043 ns        +0.023 ns
================================  ===============  ===============

The route stage's +0.008 ns hold is on a path from the test_mode port, which
the flow leaves free; sign-off holds it by case analysis in functional mode.

ECO and final (1d6637f)
-----------------------

Both rounds found no setup, hold, slew or capacitance violation and changed
nothing, and the last extraction passed its clean check::

  ECO: 0 new or resized instances
  ECO: 0 nets to route again
  ECO stage leaves no violation

Own checks (70e6622)
--------------------

The floorplan check reads 45.4% utilization and passed. The scan shift check
passed on the final netlist (8 chains, 7,391 flops), the four-state check,
the views check and the pin-order check passed. Clock-tree slew is at most
0.460 ns at ss against 0.75 ns over 13,911 pins. The clock skew check:

======  =========  ========  =======  =====  =====  ==============================
corner  registers  ungated   gated    sram   all    worst SRAM offset
======  =========  ========  =======  =====  =====  ==============================
ss      0.377      0.331     0.337    0.342  0.377  +0.185 ns, coef_bank2 clk0
tt      0.249      0.184     0.170    0.209  0.251  +0.118 ns, coef_bank2 clk0
ff      0.172      0.117     0.111    0.141  0.180  -0.087 ns, mask_bank0 clk0
======  =========  ========  =======  =====  =====  ==============================

The spread at ss fell from 0.592 ns (r12s) to 0.377 ns, under the 0.5 ns
target. The clock latency to the mean register, from the timing views, is
4.306, 2.393 and 1.588 ns on clk_core and 1.858, 1.058 and 0.714 ns on
clk_ring at ss, tt and ff.

Sign-off (70e6622)
------------------

``signoff run signoff/cluny_ntx.toml --record`` (from ``make signoff``), at
11:35 to 12:02, ended::

  PASS  antenna      1 of 1 items passed, 179 s
  PASS  electrical   19 of 19 items passed, 240 s
  PASS  slack        45 of 45 items passed, 243 s
  PASS  clocks       16 of 16 items passed, 344 s
  PASS  rtl          7 of 7 items passed, 543 s
  PASS  ir           2 of 2 items passed, 562 s
  PASS  lvs          10 of 10 items passed, 850 s
  PASS  drc          3 of 3 items passed, 1552 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       8 of 8 items passed, 309 s
  SIGNOFF PASS cluny_ntx: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Lock is not applicable because the clone stood where no locked limits lie
beside it; the locked limits are compared in the project's own checkout.
Figures from its report: setup +0.115 ns (ss, u_window/u_input/skid_count[1]
to u_registers/ramp_step[4]), hold +0.023 ns (ff, u_engine/rw_wdata[2] to the
SCD pin of u_registers/coef_table_wdata[17]), removal +0.073 ns (ff), port
skew 0.172 ns on clk_core and 0.187 ns on clk_ring (ss), clock slew 87.3 ps
at tt, 0 antenna nets, 0 routing violations, IR drop 0.35% on VDD and 0.32%
on VSS at 110.9 mW, 23 of 7,400 registers' next states on random cycles with
0 differences. runs/signoff.csv holds its figures.
