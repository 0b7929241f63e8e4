r27: releases 1.0 and 1.1 rebuilt by one command from an empty build folder
==========================================================================

Run r27 is ``make signoff-all`` in a fresh clone of main at commit 921dc30,
with build/ a link to an empty folder and the locked files beside the clone,
so that both sign-offs compare the lock and the recorded figures
(runs/signoff.csv). At 921dc30 the target runs ``make signoff THREADS=8`` and
then ``make rev2-signoff THREADS=12``, the thread counts of r17 and r22.
921dc30 differs from release 1.1's commit faa2700 in documents and run
records, the locked limits of the low-power implementation, those two
thread counts and the picture rule of the ECO (``rev2-picture``, with
eco/eco_picture.tcl and eco/eco_picture.py), which no stage reads. No stage
was resumed and no file changed while it ran.

Release 1.0
-----------

==================  ========  ==============================================
stage               ended     figures
==================  ========  ==============================================
start               08:25
synthesis           08:26     59,735 cells, netlist equal to 05c9a69's
                              (``scripts/check_release_netlists.sh``)
placement           08:43
clock tree          08:48     cts.odb byte for byte equal to the database
                              that the tree stage wrote again later from
                              the same placement (runs r29)
routing             09:58     touch-up target 4.603 ns, leaves 4.497 to
                              4.769 ns, as in r17
ECO, final          10:08
views, own checks   10:20     clock skew 0.377 ns at ss over 6,969 pins,
                              scan, four-state, clock slew, views and pin
                              order passed
sign-off            11:07     SIGNOFF PASS, 31 checks
==================  ========  ==============================================

The sign-off's last lines::

  PASS  faults       8 of 8 items passed, 458 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS cluny_ntx: 31 passed; not applicable: frozen, rebuilt, levels

The lock and the record were compared and passed. Every recorded figure of
cluny_ntx in runs/signoff.csv is matched exactly, to the digits that the
file holds:

==================================  ==============  ==============
figure                              runs/signoff    r27
==================================  ==============  ==============
setup_slack_ns                      0.114973        0.114973
hold_slack_ns                       0.023147        0.023147
power_mw                            110.85          110.850
synth_cells                         59,735          59,735
cell_area_um2                       596,267         596,266.9
wire_length_um                      2,912,490       2,912,488.8
die_area_um2                        5,326,480       5,326,482.3
die_aspect_ratio                    1.49912         1.49912
timed_endpoints                     42,889          42,889
excepted_endpoints, exceptions      3,136, 16       3,136, 16
bench figures                       2, 4, 7, 7      2, 4, 7, 7
==================================  ==============  ==============

Release 1.1
-----------

``make rev2-signoff THREADS=12`` followed in the same make, on release
1.0's final database from the part above.

==================  ========  ==============================================
stage               ended     figures
==================  ========  ==============================================
patched synthesis   11:08     59,734 cells, netlist equal to 05c9a69's
cone comparison               286 endpoints changed in structure, 72 not
                              proved by equiv_simple, 6 of those proved
                              equal by the solver
ECO                 11:26     extraction check passed
final, views        11:29     LEF and pin order equal to release 1.0's
                              (cmp)
own checks                    scan, four-state, clock slew, clock skew,
                              views and pin order passed
sign-off            12:29     SIGNOFF PASS, 32 checks
==================  ========  ==============================================

The sign-off's last lines::

  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       8 of 8 items passed, 445 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS cluny_ntx_rev2: 32 passed; not applicable: rebuilt, levels

Every recorded figure of cluny_ntx_rev2 is matched exactly: setup
+0.11423 ns, hold +0.022326 ns, 110.849 mW, 59,734 cells, 596,425.8 um2 of
cells and 2,914,516 um of wire. The ECO's figures equal r22's: 55 cells
added, 36 removed, 0 resized or moved and 229 nets rerouted, against the
targets of 60, 40, 0 and 300.

The whole ``make signoff-all`` ran from 08:25 to 12:29 (4 h 4 min), beside
the low-power runs of r29.

Release run
-----------

``signoff run signoff/cluny_ntx_rev2.toml --release --out`` a folder of its
own, from r27's clone at 921dc30 on r27's results, ran from 12:29 to 13:19
and ended::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS cluny_ntx_rev2: 32 passed; not applicable: rebuilt, levels

with the lock and the recorded figures among the 32 and nothing open.

Not done
--------

* r27 is the clean rebuild of releases 1.0 and 1.1 at 921dc30. Release
  2.0's flow joined ``make signoff-all`` after r27 had started, so r27 does
  not cover it.
