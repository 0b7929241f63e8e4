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
endpoints proved, 151 cells removed), and 358 nets lost their wires. With
the copied gates at their registers (e4b6bd6) the detailed route went from
11,823 violations after its first pass to 7,566, 6,611, 4,736, 3,722, 2,691,
2,103, 1,864, 1,457 and 1,320, about nine minutes a pass, and was stopped.
With the gates on the removed gates' sites (b3e1452) the first passes went
2,781, 1,462, 1,271 and 484; that run was stopped too, because the same
script had crashed in repair_antennas in r23's trial. The stage was started
a third time at 46f27e0, with antenna repair and fill in a session of their
own, at twelve threads (``make rev2-checks THREADS=12``), since only the
rev2 stages remained. It routed to 0 violations and then failed while
writing the list of locked cells, on the name of a removed instance. At
66b70ad the fourth start wrote the routed database first::

  [INFO DRT-0199]   Number of violations = 2781.
  [INFO DRT-0199]   Number of violations = 1462.
  [INFO DRT-0199]   Number of violations = 1271.
  [INFO DRT-0199]   Number of violations = 484.
  [INFO DRT-0199]   Number of violations = 148.
  [INFO DRT-0199]   Number of violations = 81.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.

Five nets then broke the side-area antenna ratio (four of them into copied
gates), and repair_antennas crashed in the new finishing session as well::

  [INFO GRT-0012] Found 21 antenna violations.
  Signal 11 received
   2# odb::dbInst::getBBox()
   3# grt::RepairAntennas::setDiodeLoc(...)

At 0f6cb27 the finishing script places its own diodes. Its commands, the
extraction and the move to eco.odb were run by hand on the routed database
with the recipe's arguments, and ``make rev2-checks THREADS=12`` went on from
there.

The finishing session then put six diodes on the five nets and routed them
to 0 violations, but check_placement failed: calling filler_placement after
putting the release's fill back by name doubled every restored cell
(``FILLER_9_949_1 overlaps FILLER_9_949``). At 8d0efcf filler_placement
alone refills, under the release's names wherever a gap is unchanged (437 of
381,009 fill cells gave way). The stage's own extraction then failed::

  extracted, slow max: worst slack -2.923 ns, tns -43.079 ns
  Error: extract.tcl, 53 ECO stage leaves violations: slow max slack -2.923 ns,
    295 electrical violations in build/rev2/eco/extracted/electrical.rpt

One copied gate drove the enables (DE) of 52 ring registers, 9.35 ns of
slew against 0.75, because the copy leaves out the synthesized buffers.
repair_design on the new nets alone, with the rest held by dont_touch,
stopped twice with RSZ-3006 (2723389, 08f5b10). At b33dcc1 the ECO script
puts a buf_4 on every eight loads of a new net with more than eight (seven
buffers) and sizes its driver up, and the stage was started again.

That start (b33dcc1) routed to 0 violations (2,798, 1,361, 1,323, 447, 109,
95, 5, 5, 0), put eight diodes on the antenna nets, and gave 448 of the
release's fill cells way. By a count of instances against release 1.0's
final database, 196 cells (189 copied gates and 7 buffers), 8 diodes and
339 fill cells were added, 149 cells, 2 diodes and 332 fill cells removed,
116 fill cells changed size, and no cell moved. Its extraction still failed::

  extracted, slow max: worst slack -3.087 ns
  extracted, fast min: worst slack 0.020 ns
  Error: extract.tcl, 53 ECO stage leaves violations: slow max slack -3.087 ns,
    248 electrical violations in build/rev2/eco/extracted/electrical.rpt

The worst path runs from u_registers/access_index[0] through
u_registers/_3761_, a nor2_1 that the patch had given eleven loads (4.11 ns
of slew), to read-data bit 9. The patch had put new loads on the roots of
nets that the release had buffered. At 70f3274 it takes the buffered copy
with the fewest loads, and the stage was started an eighth time at 01:11.
With the buffered copies the patch removes 146 cells, 94 new gates start on
removed gates' sites, seven buffers go on new nets, and 355 nets lose their
wires. The route went 5,298, 2,775, 2,518, 1,102 and then to 0 violations;
the finishing session's two diode rounds then routed to 0 as well. Its
extraction failed again (02:05)::

  extracted, fast min: worst slack 0.021 ns, tns 0.000 ns
  Error: extract.tcl, 53 ECO stage leaves violations: slow max slack -2.475 ns,
    236 electrical violations in build/rev2/eco/extracted/electrical.rpt

Its paths were not read before the session ended. Release 1.1 therefore has
no routed database that passed the stage's own check, no views and no
sign-off.

