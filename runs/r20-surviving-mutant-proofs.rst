r20: proofs for the two surviving mutants
=========================================

Two mutants survived the bench in the sign-off of r17. One holds the engine's
idle term ``!(|slot_valid)`` at 1, and the other holds the test enable (pin
SCE) of the MAC clock gate u_engine.u_mac_gate at 1. Until r20 the argument
that both are harmless rested on a proof and a simulation kept outside the
repository. Both are now in formal/, and ``make mutant-proofs``
runs them (formal/formal.mk, outside CI). The RTL is unchanged since 70e6622.

Run r20 is ``make mutant-proofs`` on the checkout at 07d2e7a, with formal/ not
yet committed, from 19:02 to 19:05. The top Makefile did not include
formal/formal.mk yet, so the target ran from a makefile that includes it, with
BUILD set to a folder outside the checkout. It took 175 s of wall time
(255 s user), at two solver processes and four Verilator build threads, and
ended::

  idle proof without_busy: FAIL in 4 s
  lockstep with the late gate at MAC_UNITS 2: caught, as it must be, in 25 s
  MUTANT PROOFS PASS

The idle proof
--------------

The engine reports idle as::

  idle = !(|started) && !(|slot_valid) && !mac_busy && !result_valid && !zero_valid

The mutant is harmless if the started and MAC-busy terms imply the slot term
in every state reachable after reset. formal/ntx_engine_idle_check.sv states
that as an SVA assertion and is bound into ntx_engine. SymbiYosys reads the
RTL with read_slang at each MAC_UNITS and proves it by k-induction on smtbmc
with z3 (formal/engine_idle.sby, depth 8). The assertion alone is not
inductive. An unreachable state with no notch started, the MAC index away
from zero and the slot registers empty can persist for any number of cycles
and then issue a notch's last slots, so a scratch run of it alone at four
units ended UNKNOWN at depth 24. Three invariants of the issue unit, bound
from formal/ntx_engine_issue_check.sv and proved in the same run, close it:

* The head pointer names one of the three capture buffers.
* The MAC index is zero while the head buffer is not started.
* A started notch whose MAC index is not zero has a slot in the slot registers.

The SRAM and clock gate cells are empty shells in the proof, so their outputs
are free at every step. The model clocks every register at each step, which
is exact only for registers on clk. The script therefore cuts the engine's
outputs and requires that every register left in the cone of the assertions
is on clk. At two units that leaves 33 of 276 register cells, none of them
behind a gate. A scratch copy that also asserted on a register of the MAC
array stopped there, as it must::

  ERROR: Assertion failed: selection is not empty: t:*dff* w:clk %co:+[CLK] %d

=========  ==================  ======
MAC_UNITS  result              time
=========  ==================  ======
2          PASS, k-induction   2 s
3          PASS, k-induction   2 s
4          PASS, k-induction   2 s
5          PASS, k-induction   2 s
6          PASS, k-induction   3 s
=========  ==================  ======

Each proof ended with::

  summary: engine_0 (smtbmc z3) returned pass for basecase
  summary: engine_0 (smtbmc z3) returned pass for induction
  summary: successful proof by k-induction.

The variant without the MAC-busy term (define IDLE_WITHOUT_BUSY, bounded
check of 24 steps at six units) must fail, and it did::

  summary:   failed assertion ntx_engine.\idle_check.idle_slots at ntx_engine_idle_check.sv:30.3-30.78 step 11

In its trace one notch starts and issues its 32 multiply-accumulates in six
cycles. In step 10 its started bit has fallen while its last two slots are
still in the slot registers, and the MAC-busy term covers that cycle. The runner
takes a result other than PASS as a failure, and a proof stopped by its time
limit (tried with a limit of 1 s) ended ``MUTANT PROOFS FAIL: idle proof at
MAC_UNITS 2 ended without a result``.

The lockstep simulation
-----------------------

scan_enable reaches both clock gates of the engine (u_mac_gate and
u_results.u_gate), so tying it high would make a different mutant. The runner
therefore makes a copy of rtl/ntx_engine.sv in the build folder with the
module renamed and only u_mac_gate's test enable tied to 1'b1, and checks that
it differs from the RTL in those two lines alone. The bench
(formal/ntx_engine_lockstep_tb.sv, Verilator 5.046 with --binary --timing)
drives that copy and the unchanged engine with the same inputs, with the
kit's SRAM model and the project's clock gate model.

Each run has 400 frames from seed 1, the same stimulus at every unit count,
of one to four symbols with random tap stalls. Every frame gets a new random notch list, which breaks the spacing in
about one notch start in twenty, and random coefficient writes and reads,
which come only while the engine is idle, as the registers allow. The result
read ports and releases change every cycle, and 67 resets cut in, some in
mid-frame. Every engine output is compared 0.5 ns before each rising edge.
coef_table_rdata is compared only with coef_table_rvalid, because the
registers capture it only then. A run fails on any difference, and also when
it made no result, overrun or table read, or when both engines saw the same
MAC clock edges.

=========  ==========  =======  ========  ====================  ===========  =========
MAC_UNITS  cycles      results  overruns  MAC clock edges       differences  build and
                                          (original, changed)                run
=========  ==========  =======  ========  ====================  ===========  =========
2          2,815,958   32,975   243       360,492, 2,815,959    0            30 s
3          2,815,958   33,250   106       289,713, 2,815,959    0            25 s
4          2,815,958   33,368   48        233,229, 2,815,959    0            24 s
5          2,815,958   33,408   28        231,296, 2,815,959    0            26 s
6          2,815,958   33,431   17        216,742, 2,815,959    0            30 s
=========  ==========  =======  ========  ====================  ===========  =========

The bench must catch a gate that is wrong. With LOCKSTEP_FAULT defined, it
drives a second copy whose gate enable lacks issue_active, so the gate opens
one cycle late at the start of a notch. At two units that run ended::

  LOCKSTEP DIFFERENCE cycle 6803: lower_value is 0011b137 in the original engine and 0024ad84 in the changed one
  LOCKSTEP FAIL: 251698 differences

What was not run
----------------

* The lockstep run is a simulation, not a proof. It drives the engine's ports
  directly, with random result reads and releases, not the tap and read
  pattern of the carrier path, and it keeps table accesses to idle periods.
* Verilator is two-state, so the unknown values of the SRAM model between
  reads were compared as fixed values, not as X.
* Neither check ran with scan_enable at 1, where both gates are open anyway.
* The proof covers the engine's idle output. The claim that STATUS.idle
  also waits for the window path was not checked, and the proof does not
  need it.
* ``make mutant-proofs`` is not part of CI or of ``make signoff``.
