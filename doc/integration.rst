Integration notes
=================

cluny-ntx is delivered as one hardened sky130hd block with nine SRAM macros
inside, two clock domains and a node on the chip's register ring. Its outline,
pins and blockages are in the LEF abstract, and its timing in one Liberty model
for each corner.

Clocks and resets
-----------------

===========  ==========================================================================
pin          requirement
===========  ==========================================================================
clk_core     80 MHz in functional mode, 20 MHz in scan shift
clk_ring     20 MHz, asynchronous to clk_core
rst_core_n   active low, asserted at any time, held low for at least 8 clk_ring cycles
             (400 ns), released at any time
rst_ring_n   the same as rst_core_n
test_mode    0 in functional mode, 1 in scan shift
scan_enable  0 in functional mode, 1 in scan shift
===========  ==========================================================================

Both clock pins are on the south edge, each with a clkbuf_16 of the block
beside it. The timing models include the block's own clock latency in their
arcs. From the pin to the mean register it is 4.31, 2.39 and 1.59 ns on
clk_core and 1.86, 1.06 and 0.71 ns on clk_ring at ss, tt and ff (views of the
release run r17; r16 gave the same). Both resets are released
through synchronizers inside the block, and test_mode bypasses them so that the
tester drives the resets directly.

The chip must reset these with rst_core_n, and they must discard the frames that
they hold:

* the IFFT,
* the mapper's end of the mapper link,
* the AFE interface's end of the AFE link.

A core reset restarts the block's frames-outstanding count and the window
stage's symbol position from zero. A frame that survived in the IFFT would be
counted below zero and would reach the window stage without
ifft_sample_first.

While rst_ring_n is low, and for two ring cycles after it rises, the node
forwards nothing, so the packets of every node behind it on the ring are lost
as well. The ring master must send again
any request whose answer it has not received.

Links
-----

The budgets are the SDC's delays outside the block, counted from the mean clock
arrival at the block's port registers. The minimum delays are 0 ns throughout.
The SDC drives every input from a sky130_fd_sc_hd__buf_4 and loads every output
with 20 fF.

==============  ======  ============================================================  ============  =============
link            edge    ports                                                         clock         input, output
==============  ======  ============================================================  ============  =============
mapper          west    map_valid, map_first, map_last, map_data, map_ready           clk_core      5.0 ns, 5.0 ns
IFFT            north   ifft_carrier_*, ifft_sample_*                                 clk_core      8.1 ns, 8.1 ns
AFE             east    afe_valid, afe_last, afe_data, afe_ready                      clk_core      6.25 ns, 6.25 ns
ring            south   ring_in_*, ring_out_*                                         clk_ring      22 ns, 22 ns
core scan       south   scan_in[6:0], scan_out[6:0], scan_enable and test_mode (in)   clk_core      5.0 ns, 5.0 ns
ring scan       south   scan_in[7], scan_out[7]                                       clk_ring      20 ns, 20 ns
==============  ======  ============================================================  ============  =============

In scan shift both clocks run at 20 MHz (50 ns), and every core and ring port has 20 ns
(40% of the period) outside the block in both directions. The reset pins have
no budget. Their paths to the flops that they clear are bounded to 12.5 ns with
no hold check, in both modes.

Register ring
-------------

The block answers node number 9 in revision 0x01 (release 1.0) and 10 in
revision 0x02 (release 1.1). INFO[15:8] reads the revision. It forwards every
flit, its own packets and those of other nodes, after exactly 16 clk_ring cycles. It handles one request
at a time. A request that reaches it before the previous handshake has ended
is answered BUSY, and the length of the handshake in simulation is given in the
cluny-ntx interface, section "Where requests meet". Back-to-back packets to this
node are answered OK and BUSY in turn. A master that spaces its requests to
this node by 16 ring cycles, as the project's testbench does, never sees BUSY. An answer
of BUSY, TIMEOUT or RESET means that the request was not performed (TIMEOUT
only around a core reset, when it may have been), so the master can send it
again.

Software
--------

* Write the MASK and COEF tables after power-up. They have no reset and keep
  their contents through both resets.
* Configure only while CTRL.enable is 0 and STATUS.idle is 1, and write
  CTRL.enable = 1 last. Any other configuration access is refused and sets the
  refused flag.
* To reconfigure, clear CTRL.enable and poll STATUS until idle is 1. Idle needs
  the frame to have come back from the IFFT and left for the AFE.
* Keep the notch rules of the cluny-ntx specification for the MAC_UNITS that INFO
  reports (2 in this block), the cyclic spacing and the depth rule included.
* Set ROLLOFF to at most 248 beats, and RAMP_STEP by the formula in the
  cluny-ntx specification, section "Ramp". The IFFT must give every extended
  symbol a guard of at least R beats, and send exactly 2048 + G beats for it.
* The STATUS flags are sticky. Clear them by writing 1.

Power
-----

The supplies VDD and VSS are the block's met5 straps. They run horizontally
over the full width of the die, 1.6 um wide, with one strap of each net every
27.2 um, and they cross the macros. The chip must feed them at their west and
east ends, which are the power sources of the block's sign-off. Inside the
block met4 straps and met1 rails carry the supplies down. The block uses no met5
for signals.

The block's static IR drop is 0.35% on VDD (6.3 mV) and 0.32% on VSS at
110.9 mW (runs r16 and r17), against the limit of 3% per rail.
The figure takes 6 mW for each of the nine macros (54 mW) as the estimate of
their power. That limit is the block's share, and the chip's own drop up to the
strap ends adds to it.

Hand-off views
--------------

``make views`` writes them under build/views from the final database of
release 1.2. Its pins have release 1.0's shapes and order, so its LEF abstract
drops into a chip planned with release 1.0 or 1.1, and ``make pin-order-check``
compares every pin with release 1.0's shape (flow/pin_positions.txt).

=======================  ==========================================================================
file                     contents and how it was made
=======================  ==========================================================================
cluny_ntx.gds            The final layout with fill, streamed from the final DEF by KLayout with the
                         kit's sky130hd cell and SRAM layouts merged in.
cluny_ntx.v              The routed netlist with scan chains, clock tree, taps and fill, written
                         from the final database.
cluny_ntx_slow.spef      Parasitics extracted by OpenRCX from the final database with the kit's
cluny_ntx_typ.spef       maximum, nominal and minimum rules.
cluny_ntx_fast.spef
cluny_ntx_slow.lib       Timing models at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V,
cluny_ntx_typ.lib        -40 C). Each is written in an OpenROAD session with only its corner loaded,
cluny_ntx_fast.lib       from that corner's SPEF and the func SDC, so that the fast model carries
                         the fast clock-to-output delays. The input arcs leave the driver out, and
                         the chip adds its own.
cluny_ntx.lef            The abstract with signal pins on their edges and layers (met3 on the west and
                         east edges, met2 on the north and south), supply pins on the met5 straps,
                         and obstructions over the whole outline on every layer that the block
                         uses. Each signal pin carries the antenna gate and diffusion areas of the
                         cell pins on its net.
cluny_ntx_func.sdc       The SDC of each mode as the timer read it, with the port budgets as delays
cluny_ntx_shift.sdc      from the mean clock arrival at the port registers.
cluny_ntx.pins           The pin order, by edge (#N, #E, #S, #W) and position in um, west to east on
                         the north and south edges and south to north on the others.
=======================  ==========================================================================

The SRAMs have a typical Liberty view only. Every corner uses it, with the SDC's
10% derate, so every arc of the timing models that passes through an SRAM is an
estimate at every corner. No port arc passes through an SRAM, because every
port is registered beside its pin. The SRAMs' typical view still sets the
internal paths behind the models' setup slack.

Release 1.0 layout closure
--------------------------

Release 1.0 closed on the 45% outline in run r16 and again in run r17, with
every sign-off check and the project's own checks (floorplan and utilization,
scan shift, four-state, clock-tree slew, clock skew, views and pin order). The
routing and ECO scripts changed while r16 ran, so r17 repeated it at one
commit, 70e6622, and gave the same figures. The last classes closed as
follows:

* Antenna and electrical. A buffer is placed beside every SRAM input pin, so
  that no long wire ends on the SRAM's 0.06 um2 gate area, and slew is
  repaired a second time after the global-route diodes (flow/route.tcl). r12
  (c7cb240) needed about 5,400 diodes and left 6 antenna nets and 236 slew
  misses (r12s, c7cb240). r16 (route at 43fad84) and r17 (70e6622) used about
  3,370 and left none.
* Clock skew. The routing stage moves leaf arrivals toward one target on
  global-route parasitics, from both sides (flow/route.tcl). The spread at ss
  fell from 0.592 ns (r12s, c7cb240) to 0.377 ns (r17, 70e6622).
* ECO. The stage repairs only what breaks a limit. In r16 and r17 both rounds
  found nothing to repair, so the routed database went to the final stage
  unchanged.

The RTL is frozen as of run r08, and the specification lists its changes
since (section RTL freeze).

Two mutants survive the bench (93.3% of all and 100% of control mutants caught
in r17, 70e6622), and a search found no test through the ports that catches
either. The engine's idle term ``!(|slot_valid)`` stuck at 1 changes nothing,
because the started and MAC-busy terms imply it in every state reachable after
reset. SymbiYosys proves this by k-induction (smtbmc with z3) at MAC_UNITS 2
to 6. The MAC clock gate's test enable stuck at 1 clocks the MAC registers on
every edge in functional mode, but each of them has its own enable or is read
only in cycles that its valid bit marks, so only clock power changes. A
lockstep simulation of the engine against a copy with that test enable tied
high, 2.8 million cycles of random stimulus at each of MAC_UNITS 2 to 6, found
no difference at any engine output that reaches a port. ``make
mutant-proofs`` runs both outside CI (the run record "r20: proofs for the two
surviving mutants").

The SDC sets no slew limit on clock paths of its own, only the design-wide
0.75 ns, which ``make clock-slew`` reads at every clock-tree pin in each corner
and mode.

Revision 0x02 functional ECO
----------------------------

Revision 0x02 answers ring node 10 instead of 9, and INFO[15:8] reads 0x02
instead of 0x01 (the cluny-ntx interface, section "Revisions"). Release 1.1
made it as a functional ECO on release 1.0's final database, with the RTL and
scripts of 1.0 left as they were. eco/ holds the patches to a copy of the
sources, the cone comparison and the ECO script, and signoff/cluny_ntx_rev2.toml
its sign-off. They run at commit 9ee39e9, whose rtl/ is release 1.0's. Release
1.2 carries revision 0x02 in rtl/ and is laid out afresh (the cluny-ntx
specification, section "Revision 0x02").

In run r22, release 1.0's ``make signoff`` ran in a clean clone at 07d2e7a and
ended SIGNOFF PASS with figures equal to r17's. The rev2 stages then ran in the
same clone, and ``make rev2-signoff THREADS=12 SIGNOFF_ARGS=--record`` at
commit 9659bc3 ended SIGNOFF PASS with 30 checks passed and none failed or
pending (not applicable: lock, rebuilt, levels, record). Its figures are the
rows cluny_ntx_rev2 of runs/signoff.csv. The release run, ``signoff run
signoff/cluny_ntx_rev2.toml --release`` on r22's results from the checkout at
commit faa2700, ended SIGNOFF PASS with 32 checks passed, the lock and the
recorded figures among them, and nothing open. Release 1.0's flow and the ECO
ran in that clone as ``make signoff`` and then the rev2 targets, not as one
``make signoff-all`` from an empty build folder (the run record "r22: release
1.0 rebuilt and the revision 0x02 ECO from a clean clone", section "Not
done").

======================================  ===============================  ==================================
figure                                  release 1.0 (r22's rebuild at    release 1.1 (r22, 9659bc3)
                                        07d2e7a, equal to r17)
======================================  ===============================  ==================================
INFO[15:8], ring node                   0x01, node 9                     0x02, node 10
setup at ss                             +0.115 ns                        +0.114 ns
hold at ff                              +0.023 ns                        +0.022 ns
power at tt, workload                   110.85 mW                        110.85 mW
IR drop, VDD                            0.35% (6.3 mV)                   0.35% (6.3 mV)
synthesized cells                       59,735                           59,734
placed cells (fill left out)            71,658                           71,678
cell area                               596,267 um2                      596,426 um2
wire length                             2,912,489 um                     2,914,516 um
port skew at ss, clk_core / clk_ring    0.172 / 0.187 ns                 0.169 / 0.188 ns
clock slew at tt                        87.3 ps                          87.3 ps
DRC, LVS, antenna                       0, passed, 0                     0, passed, 0
cells added / removed / moved           \-                               55 / 36 / 0 (targets 60 / 40 / 0)
nets rerouted                           \-                               229 (target 300)
LEF and pin order                       \-                               equal to 1.0's (cmp)
gate simulation, patched bench          \-                               18 of 18 runs pass on the
                                                                         synthesized and final netlists
======================================  ===============================  ==================================

The patched bench fails on release 1.0's netlists. A request to node 10 goes
unanswered, and with the node put back to 9 the bench reads INFO as 0x0102
(scratch configurations, r22).

.. figure:: eco_rev2.png

   The cells that the ECO added (red, 55 cells and one antenna diode) and
   removed (blue, mostly under the red), each drawn as a 16 um square over
   the die and its macros, from r22's databases by ``make rev2-picture``
   (eco/eco_picture.tcl and eco/eco_picture.py). The patch stays in the
   register file and ring node west of the centre.

How the patch was made
~~~~~~~~~~~~~~~~~~~~~~

The trials that led to this patch are in the run record "r23: trials of the
functional ECO for revision 0x02", section "Patches on routed nets". Every
count below is from r22's thirteenth ECO start at a88eb6e unless it names
another run.

* The cone comparison (eco/cone_patch.py) compares 14,133 endpoints of the
  released and patched synthesized netlists. 286 changed in structure, 72 are
  not proved equal by Yosys's equiv_simple, and of those Yosys's SAT solver
  proves 6 equal over their whole cones, so 66 change.
* Read-data bits 8 and 9 change only when INFO is read. Each takes a patch on
  routed nets, found by simulation and proved by the solver. Bit 8 is the old
  value AND (a OR b OR c OR d) of four routed nets, built as nand2(nor2, nor2)
  into and2, and bit 9 is the old value OR and4b(...) of four others. The ring
  node's 64 changed endpoints (its address compare for node 10) take a copy of
  their new cones, 30 gates. The patch is 36 gates, and the solver proved all
  66 endpoints equal to the patched synthesized netlist before any layout
  edit. An earlier patch copied the whole read multiplexer (144 of its 189
  gates) and missed setup by 2.5 ns (r22's eighth start, 70f3274).
* The ECO stage (eco/functional_eco.tcl, eco/eco_finish.tcl) works on 1.0's
  final database with every release cell locked. It removes the 36 gates left
  without loads, puts each patch gate that reads an endpoint's old net beside
  that net's driver, and moves new loads to the nearest copy of their release
  net. It buffers new nets with more than eight loads (7 buf_4) and release
  nets that gain two or more loads or loads 100 um away (12 taps), sizes new
  gates by load and span, and legalizes. It reroutes the 99 nets whose pins
  changed or that end on a pin at a window edge of the router's first pass,
  which is the cause of DRT-1231 (the run record "r21: cause of DRT-1231 in
  the ECO reroutes").
* The stage then places its own antenna diodes, because repair_antennas
  crashes with signal 11 on this database. It refills and checks its own
  extraction, which gave +0.116 ns setup at ss, +0.021 ns hold at ff and no
  electrical miss (r22, a88eb6e).
