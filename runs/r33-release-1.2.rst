r33: release 1.2, two functional mends and the read budget in one layout pass
==============================================================================

Release 1.1 had two functional faults and a timing budget that nothing
checked. Both faults change the RTL, so we took revision 0x02 into rtl/,
mended both there and laid the block out afresh by release 1.0's flow, with
release 1.0's outline, macro places and pin shapes. The ECO of release 1.1
(eco/) and the low-power copy (lp/) patch release 1.0's sources and run at
commit 9ee39e9.

False idle as the last carrier beat is taken
--------------------------------------------

ntx_carrier_port registered frame_sent at the edge that took a frame's last
beat, and ifft_carrier_valid fell at that same edge. For one cycle the carrier
path reported idle while the frames-outstanding count was still 0, so STATUS
read idle 1 and a configuration access was answered OK with the frame still
in the IFFT. The port now stays busy through frame_sent (054fae3). Reading the
other hand-overs between the terms of idle (map port to mask, mask to delay,
delay to insert, insert to port, window input and output, and the count's
fall at afe_last, which lags the window path's idle and so errs toward busy)
found no other gap. The engine's idle term was not read in depth. A STATUS read one edge after the mapper's first beat is
taken while enabled reads idle 1; the specification's exception for the held
first beat of a next frame covers it, and configuration is refused while
enabled.

Ring packet completed under rst_ring_n
--------------------------------------

ntx_ring_node cleared its line and handshake control from the sampled ring
reset only. A packet whose last flit arrived at the first edge under reset
was complete one cycle later, and the accept raised the request one edge
before the sampled reset acted. The request now rises one ring cycle after
the accept, and only where the sampled reset, which then covers the edge of
the last flit, is still released (054fae3). The held command, address and
data load at that edge too (1416ea0), so a dropped packet leaves them as they
were. Both enables stay synchronous. The core side of the handshake is
cleared from its sampled reset as well, but every register and table port
that a request changes there has an asynchronous reset, and the node answers
TIMEOUT once it sees the core in reset, so no further mend was made.

Tests
-----

Both tests are in the bench and fail on the RTL before the mends (revision
0x02 otherwise), Verilator at MAC_UNITS 4:

==========================  ===========================================  ============================
bench run                   before the mends                             after (1416ea0)
==========================  ===========================================  ============================
``last_beat``               FAIL: STATUS 00000001 and GAIN[0] answered   pass, the crossing trial at
                            OK at the trial 22 edges after the header    26 edges
``resets +seed=4``          FAIL at all 8 fall times from 1.0 to 48.0    pass, 9 of 9 writes dropped
                            ns after flit 2 (the word reads the new
                            value)
==========================  ===========================================  ============================

Every other run of design.json passed on both RTLs, and all ten passed at
MAC_UNITS 2 to 6 after the mends.

Handshake figures
-----------------

The request now rises one ring cycle later, so the interface's figures were
measured again in a scratch copy of the bench (clk_core exactly four times
clk_ring, 100 phases in 0.125 ns steps, plus runs with coincident edges).
The smallest spacing between two headers at which the second request was
performed:

=======================  ================  ================
first request            before the mends  after (1416ea0)
=======================  ================  ================
register read or write   6                 7
table write              6                 7
MASK or COEF read        7                 8
coincident edges         7 to 8           8 to 9
=======================  ================  ================

The core-reset windows (TIMEOUT for a reset up to 11.25 ring cycles after
the header, OK from 11.5, RESET within about 1.25 ring cycles of the header)
and the end-of-reset figures were equal on both RTLs.

Read budget
-----------

``make sram-read-budget`` (211b291) gives each read port the setup slack it
would keep if the macro took the specification's 3.3 ns from the falling
edge. On release 1.2's placement at 1416ea0, timed with placement parasitics
and ideal clocks in a scratch wrapper, mask_bank0 and mask_bank1 dout0
missed by 0.934 and 1.456 ns: both banks' read-back data met at one
multiplexer in front of mask_table_rdata, and the two dout0 buses face away
from each other. Each bank now has its own capture register and the select
follows them (10b8c74). Placement, the tree and routing also time reads with
the macro's cell delay derated by 9.74, so that they see the budget, while the
ECO, the SDC and sign-off keep the 10% derate (f83729d). The derate scales
every load's arc alike, so it overstates reads into heavier loads: at the tree
stage of the 10b8c74 layout the worst flow slack, -0.042 ns on tail_bank1
dout1 into 20 fF, was a budget slack of about +0.89 ns.

Layout runs
-----------

Three starts, all on the same flow apart from the changes named:

* 1416ea0, 8 threads. Placement gave +1.273 ns setup and +0.056 ns hold with
  ideal clocks. The route stage stopped in the first antenna repair::

      [INFO GRT-0302] Inserted 362 jumpers for 326 nets.
      [ERROR ODB-0373] Attempt to connect iterm to dont_touch net sram_input_net_260

  The repair had put a jumper on a held short net between an SRAM input pin
  and its buffer. The hold is now lifted for each repair_antennas call
  (81d1349). This start resumed at the route stage and was stopped in
  detailed routing once the next start had passed it.
* 10b8c74, 7 threads, with the per-bank capture and the read derate.
  Placement gave +0.401 ns with the derate. Detailed routing went from
  35,888 violations to 330 in five iterations, when CI on a clean clone
  failed its floorplan check: the die had been sized from the new netlist's
  cell area (442,427 um2 against release 1.0's 440,070), 2827.62 x 1887.68 um
  instead of 2825.78 x 1884.96, so the east and north pins, at release 1.0's
  shapes, stood inside the die. The floorplan now takes release 1.0's outline
  from the same file as the pin shapes (243194e), and the start was stopped.
* 243194e, 12 threads: the release run, below. Its outline, core, macro
  places and orientations and all 273 pin shapes equal release 1.0's.

«FIGURES»
