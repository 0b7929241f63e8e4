r10: the 45% outline and the clock tree rebuilt
===============================================

Run r10 placed the block on the outline that the measured cell growth gives
(allowance 1.44, die 2,826.24 x 1,884.96 um) from the RTL of commit 7a1a5cb,
and served as the bench for the new clock-tree stage. Each trial below loaded
the placed database, or the database written right after the builder's tree
(cts/tree.odb), and measured clock arrivals at the slow corner with
placement parasitics. No trial of r10 was routed.

Outline
-------

The floorplan log gives the new die, 5.327 mm2 and 1.499 wide for each unit of
height::

  cells 441124 um2, macros 1716413 um2, die 2826.24 x 1884.96 um

Placement ended at 44% before the tree (``Design area 2309990 um^2``), with a
setup slack of +1.046 ns on placement parasitics.

The south gap under column 4 stays nearly empty, as in r08. The register file
lands in the spine between columns 1 and 2 (centre about 767, 1019 um in r08),
beside the mask and coefficient table ports that it writes, and the ring node
between it and the ring pins (about 1040, 718 um). The plan in the
specification now says so.

Clock tree trials
-----------------

r08's tree spread register arrivals from 3.285 to 4.187 ns at ss, and its SRAM
clock pins stood up to 0.696 ns off the registers around them. The builder
gives the four clock gates a tree of their own (``Clock net "clk_core" for
macros has 4 sinks``) and balances it against the registers only by its
delay buffers.

========================================  ============================  ==========================================
trial                                     result                        decision
========================================  ============================  ==========================================
``-distance_between_buffers 100``         path depth 21 to 22           dropped: the builder's spacing is kept
leaves of 16 sinks within 40 um           leaves 3.775 to 4.572 ns      kept
gates and SRAMs hung on chains            gated means within 0.1 ns     kept
every leaf off by 0.1 ns hung afresh      leaves 3.745 to 5.069 ns      dropped: moved loads between trunk nets
pads in front of leaves, leaves that      sinks 4.134 to 4.826 ns       pads only in front of pure leaves
also drive buffers included
pads in front of pure leaves              leaves 4.271 to 4.595 ns,     kept, with the registers on trunk nets
                                          sinks from 3.727 ns           moved to leaf buffers of their own
========================================  ============================  ==========================================

Hanging a leaf from another tree net took one load off its parent and put a
chain on a third net, which moved every other leaf below both. A delay cell
between a leaf buffer and its parent keeps the parent's load nearly as it was.
Padding a buffer that also drives buffers below it delays its whole branch,
which is what made the mac_clk leaves late in the fifth trial.

The flow now does this in flow/cts.tcl and flow/clock_branches.tcl:

* the builder's tree with leaves of at most 16 sinks within 40 um, and a
  clkbuf_16 beside each clock port;
* each clock gate hung on a chain of clkbuf_8 from the ungated tree net whose
  arrival, plus the chain, gives the ungated mean less the gate's own latency;
* registers that the builder left on trunk nets moved to a clkbuf_16 leaf of
  their own;
* a delay cell (clkbuf_2 or clkdlybuf4s15 to s50) in front of every leaf that
  arrives earlier than the latest 3% of leaves, chosen from measured effects in
  three passes;
* each SRAM clock pin hung on a chain that ends beside the pin, with the mean
  arrival of the registers that launch into or capture from that port as its
  target, corrected twice with the chain delay fitted by least squares.

Not checked here
----------------

The trials ran on r10's placement, from RTL without the engine's table address
change, so their figures show the method and not the final tree. The tree of
the closure run is recorded with run r11.
