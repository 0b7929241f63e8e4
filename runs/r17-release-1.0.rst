r17: release 1.0
================

Run r17 is the release run. It is ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone at commit 70e6622, with build/ a
link to an empty folder, from 11:14 to 13:26, every stage at that one commit.
``signoff run signoff/cluny_ntx.toml --release`` then judged its results from
the project's checkout at commit bc29139, with build/ linked to r17's folder
and its own --out folder. bc29139 differs from 70e6622 only in README.md,
doc/integration.rst, doc/layout.png, doc/spec.rst and runs/ (``git diff
--stat 70e6622 bc29139``), none of which any stage reads.

The flow
--------

r17 repeated r16 exactly, since both ran the same files at eight threads:
the same synthesized count (59,735), the same tree, the same touch-up
(target 4.603 ns, leaves 4.497 to 4.769 ns after two passes), the same
global-route and extracted slack, an identical final netlist, and the same
clock skew. The layout picture drawn from r17's GDS is byte-identical to the
one drawn from r16's (doc/layout.png).

=====================  ========  =========================================
stage                  ended     figures
=====================  ========  =========================================
synthesis to the tree  11:32     registers 4.482-4.828 ns at ss, 100 hold
                                 buffers (placement parasitics)
routing                12:25     0 violations, 0 antenna nets; +0.421 ns
                                 setup, +0.008 ns hold (typical RC)
ECO, final             12:33     nothing to repair in either round
views, own checks      12:45     utilization 45.4%, scan, four-state,
                                 clock slew, clock skew (0.377 ns at ss),
                                 views and pin order passed
sign-off               13:26     SIGNOFF PASS, 29 checks
=====================  ========  =========================================

The sign-off's last lines::

  PASS  faults       8 of 8 items passed, 436 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cluny_ntx: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Its figures equal r16's: setup +0.115 ns at ss, hold +0.023 ns at ff,
110.85 mW, 59,735 synthesized cells, die area 5.3265e6 um2 at 1.4991; the
runs/signoff.csv that it wrote is identical to r16's.

The release run
---------------

``signoff run signoff/cluny_ntx.toml --release --out`` to a folder of its
own, from 13:26 to 14:05, on r17's build folder, ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1886 s
  PASS  faults       8 of 8 items passed, 284 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS cluny_ntx: 31 passed; not applicable: frozen, rebuilt, levels

Its report marks the run as a release. Lock compared the locked limits, and
record compared the run's figures with runs/signoff.csv (written by r17, equal
to r16's) and passed. Frozen, rebuilt and levels have nothing to judge in
this configuration. Nothing is open: signoff/pending is empty.
