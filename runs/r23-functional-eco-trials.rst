r23: trials of the functional ECO for revision 0x02
====================================================

Run r23 is the development of the functional ECO on a copy of r17's build
folder (release 1.0's final database), at commits 07d2e7a to e4b6bd6, with
eight threads beside other runs. It decided the cone comparison, the patch
proof and the routing steps of eco/functional_eco.tcl. None of its layouts
was signed off.

Cone comparison
---------------

The patched RTL differs in two constants, but Yosys and ABC rebuild the
whole register file and ring node modules from it, so a text diff of the two
synthesized netlists touches 24,831 lines. The comparison therefore works on
structure and function:

======================================================  ========
step (eco/cone_patch.py)                                endpoints
======================================================  ========
endpoints compared (register, clock gate and SRAM       14,133
inputs, output ports)
structure changed (buffers and sizes ignored)           286
not proved equal by Yosys equiv_simple                  72
======================================================  ========

The 72 are the register file's read-data bits 8 and 9, the ring node
registers that follow its address decode (request, command, address, write
data, slot state), and six register-file data inputs (gain[58], gain[63],
notch_lower[356], [357], [368] and [369]). For seven of the 72 the SAT solver
of the counterexample step found no input on which the routed and patched
cones differ, so equiv_simple had only failed to prove them. They are patched
all the same, which costs cells but not correctness; which seven they are was
read from the solver log by position and not confirmed. (Corrected in the
ninth start below: the solver then ignored undefined values on the released
side, and one of the seven, read-data bit 9, does differ; the other six are
proved equal once every input is defined and undefined values are
modelled.) A first version copied
1,228 cells, because it compared only structure; the equivalence step cut
that to 189. A search for a single gate on the old endpoint net found a
proved patch for one endpoint only. No single routed net decodes a read of
INFO, so read-data bits 8 and 9 take a copy of their whole read multiplexer
(144 of the 189 cells). The patch as a whole is proved equal to the patched
synthesized netlist at all 72 endpoints before any layout edit.

Layout edit
-----------

======================  =====================================================
trial                   result
======================  =====================================================
first                   Tcl error: the database escapes brackets in names,
                        the netlist does not; names are now kept in the
                        database's form
second                  crash in GlobalRouter::updateDirtyRoutes at
                        global_route -end_incremental after nets were
                        destroyed inside the incremental session; they are
                        now destroyed after it
third                   DRT-1231 at rolloff[3] and armed RESET_B, as in r11,
                        r12 and r16 (cause in r21); the nets are now rerouted
fourth                  first pass 14,808 violations, then 8,733 and 8,477;
                        stopped by hand at pass 3
fifth                   new cells joined to the supplies by global_connect
                        before routing: the same first-pass counts, so that
                        was not the cause
sixth                   new cells moved toward the mean of their nets' pins
                        (at most 120 um from their register): 5,651 at 30%
                        of the first pass against 3,216, so the pile-up at
                        the register was not the cause either; removed
guides                  global_route -end_incremental had changed the guides
                        of 854 nets, 478 of them untouched (27 clock nets);
                        restoring the old guides of untouched nets left the
                        first pass at 3,284 at 30%, so that was not the cause
======================  =====================================================

The router's report after its second pass (8,716 violations) puts 72% of them
in one 200 um square of the register file around (900 um, 900 um), 6,772
shorts and 1,926 spacing violations, mostly on met1 and met2, and most of
them between nets that the ECO did not touch. The nets with most violations
are the register file's read select nets, which gained loads from the copied
multiplexers. r22's own full route went from 17,524 to 2,816 violations at
pass 3 and reached 0 at pass 21; the ECO's route in r22 went from 11,823 to
7,566, 6,611 and 4,736 in its first four passes, about nine minutes each.

Placement on the removed gates' sites
-------------------------------------

The copied multiplexer gates read the same register outputs and select nets
as the removed ones, which the release's placement had put where their
wires are short. In the last trial (commit b3e1452) each new gate starts at
the mean position of the removed gates that read one of its nets (54 of 189),
and the others at the mean of their drivers; legalization then moved the
gates 333.6 um in total (2,244.8 um before) and at most 7.7 um. The router
went::

  [INFO DRT-0199]   Number of violations = 2781.
  [INFO DRT-0199]   Number of violations = 1462.
  [INFO DRT-0199]   Number of violations = 1271.
  [INFO DRT-0199]   Number of violations = 484.
  [INFO DRT-0199]   Number of violations = 148.
  [INFO DRT-0199]   Number of violations = 81.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.

nine passes in about 13 minutes at seven threads, against 1,320 left after
ten passes before.

Patches on routed nets
----------------------

After r22's eighth start failed its extraction at -2.475 ns (runs/r22), its
paths were read: the worst ran through the copied read multiplexer of
read-data bits 8 and 9, chains of up to fifteen nand2_1 gates placed over
the register file, with single wires of up to 0.08 pF. The copy also hung
new loads on release buffers far from the copied gates (place9634 with 0.23
pF, 1.77 ns of slew). At commits 95a337d to the twelfth start the cone
comparison changed as follows, each step run on r22's netlists:

* The solver's miter no longer ignores undefined values of the released
  side, and the solver runs with every input defined and undefined values
  modelled. With the old settings it called read-data bit 9 equal, which a
  simulation of both netlists on 4,096 random values contradicts (one
  differing value) and which the new settings refute. The new settings prove
  gain[58], gain[63] and notch_lower[356], [357], [368] and [369] equal, so
  66 endpoints take a patch instead of 72.
* A search for two-gate patches: the endpoint's gate (and2b, and2, or2,
  or2b, xor2 or xnor2 on its old net) fed by one AND gate of two to four
  literals of the endpoint's routed cone. Each solver counterexample is also
  simulated with every leaf flipped at rates of 1/16 and 1/6 (97 values per
  counterexample, in a simulation 16,384 values wide), so that the rare
  condition of an INFO read is met on many values. With random values and
  one flip rate, every candidate that the search found was refuted.
* Every candidate is proved by the solver over its whole cone; a refuted
  one gives its counterexample to the next round of the search (three
  rounds were needed). The search also had to skip XOR gates wrongly: a
  test for "or2" in the cell name had matched xor2.
* Found: read-data bit 8 as old & ~nor4(_1032_, _2355_, _2358_, net7433)
  and bit 9 as old | and4b(_1031_, _2160_, net7518, net9384), with the
  first input of and4b inverted. Together with the ring node's copies the
  patch fell from 189 to 34 cells, all 66 endpoints proved by the solver,
  in under three minutes.
* Bit 8's two gates are then written in faster cells, which the solver
  proves again: old & ~nor4(a, b, c, d) is old & (a | b | c | d), made as
  nand2(nor2(a, b), nor2(c, d)) beside the inputs and and2 beside the
  register (36 cells in all). As nor4_4 into and2b_2 it missed setup by
  0.23 ns, as one o41a by 0.06 ns, and as or4_4 into and2 by 0.122 ns (the
  or4 fell in 1.15 ns at ss); r22 records those starts.

Not checked
-----------

* The guide comparison counted a net as changed when its guide list differed
  in any box, so some of the 478 may differ only in order.
* Why the register file area does not converge as the full route did was
  not found.
