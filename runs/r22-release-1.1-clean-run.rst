r22: release 1.0 rebuilt and the revision 0x02 ECO from a clean clone
=====================================================================

Run r22 is a fresh clone with build/ a link to an empty folder, at eight
threads. ``make signoff THREADS=8`` ran at commit 07d2e7a from 19:00 to
21:27 (2 h 27 min, beside other runs). The clone was then brought to e4b6bd6
(``git pull``), which changes only eco/, formal/, documents and run records,
none of which a release 1.0 stage reads, and ``make rev2-checks THREADS=8``
started at 21:34 on the same build folder. The two commands together are
what ``make signoff-all`` runs.

Release 1.0
-----------

The rebuild ended::

  SIGNOFF PASS cluny_ntx: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its figures equal r17's: setup +0.115 ns at ss, hold +0.023 ns at ff,
110.85 mW, IR drop 0.351%, 59,735 synthesized cells, 45.35% utilization and
die aspect 1.4991. The lock check is not applicable in a clone that has no
locked limits beside it.

The patched bench on release 1.0
--------------------------------

A scratch configuration with the patched design (node 10, INFO 0x02 in the
bench) and release 1.0's netlists, ``signoff run ... --only gatesim`` on
r17's build folder, failed every run on both netlists, from every start::

  synth/test=workload fail fails from seed1, seed2, seed3, ones: BENCH FAIL 2477.2 ns:
    answered header a101 left as a101 at edge 49
  final/test=workload fail fails from seed1, seed2, seed3, ones: BENCH FAIL 2477.2 ns:
    answered header a101 left as a101 at edge 49

A request to node 10 passes the 1.0 netlist unanswered. Each run stops at
that first miss, so the INFO check, which would read 0x01, was not reached.

The ECO
-------

The rev2 stages repeated r23's patch exactly (the same 189 cells, 72
endpoints proved, 151 cells removed), and 358 nets lost their wires. The
detailed route went from 11,823 violations after its first pass to 7,566,
6,611, 4,736 and 3,722, about nine minutes a pass.
