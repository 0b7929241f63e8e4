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
at a time. In simulation at the nominal clock ratio the next request is
accepted 6 ring cycles after the previous header, or 7 after a table read, and
an earlier one is answered BUSY. Back-to-back packets to this node are therefore
answered OK and BUSY in turn. A master that spaces its requests to this node by
16 ring cycles, as our testbench does, never sees BUSY. An answer of BUSY,
TIMEOUT or RESET means that the request was not performed (TIMEOUT only around
a core reset, when it may have been), so the master can send it again.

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
* Set ROLLOFF to at most 248 beats and RAMP_STEP to round(65536 / (4R)). The
  IFFT must give every extended symbol a guard of at least R beats, and send
  exactly 2048 + G beats for it.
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
release 1.0, and ``make rev2-views`` writes release 1.1's under build/rev2/views
from the ECO's final database. The two releases have the same LEF and pin
order, which ``make rev2-checks`` compares.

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
