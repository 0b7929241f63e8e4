Integration notes
=================

cluny-ntx is delivered as a hardened block: GDS, LEF abstract, Liberty timing
models per corner, the routed netlist, SPEF per corner, the SDC of each mode and
the pin order. This note lists what the chip must provide around it.

Clocks and resets
-----------------

* clk_core at 80 MHz and clk_ring at 20 MHz, unrelated. In scan shift both run
  at 20 MHz.
* rst_core_n and rst_ring_n are asserted asynchronously and must be held low for
  at least 8 clk_ring cycles (400 ns). The block releases them through its own
  synchronizers.
* rst_core_n must also reset the IFFT and the ends of the mapper and AFE links,
  and those must discard the frames that they hold. The block's
  frames-outstanding count and the window stage's symbol position restart from
  zero at a core reset, so a frame that survives in the IFFT would be counted
  below zero and would reach the window stage without ifft_sample_first.
* test_mode bypasses the reset synchronizers so that the tester drives the
  resets directly.

Links
-----

* Every link is valid/ready. The block's outputs come from registers beside the
  pins, and its inputs go to registers beside the pins.
* The IFFT must sample the carrier outputs and drive the sample inputs within
  8.1 ns of clk_core, on the north edge. The mapper has 5.0 ns on the west edge,
  the AFE 6.25 ns on the east edge, and the ring 22 ns on the south edge.
* The ring node answers node number 9 and forwards every flit after exactly 16
  clk_ring cycles. It accepts one request at a time. A master that spaces its
  requests to this node by at least 16 ring cycles never sees BUSY.

Software
--------

* Configure only while CTRL.enable is 0 and STATUS.idle is 1. Any other
  configuration access is refused and sets the refused flag.
* Keep the notch rules of the specification, including the cyclic spacing and
  the depth rule, for the MAC_UNITS that INFO reports.
* Set RAMP_STEP to round(65536 / (4R)) for a roll-off of R beats, and give every
  extended symbol a guard of at least R beats.

Hand-off views
--------------

`make views` writes them under build/views from the final database.

========================  ==========================================================
file                      contents
========================  ==========================================================
cluny_ntx.gds             the layout, SRAM macros included
cluny_ntx.lef             the LEF abstract, supply pins on the met5 straps
cluny_ntx.v               the routed netlist
cluny_ntx_slow.spef       parasitics with the kit's maximum RC rules
cluny_ntx_typ.spef        parasitics with the nominal rules
cluny_ntx_fast.spef       parasitics with the minimum rules
cluny_ntx_slow.lib        timing model at ss, 1.60 V, 100 C with the slow SPEF
cluny_ntx_typ.lib         timing model at tt, 1.80 V, 25 C with the typical SPEF
cluny_ntx_fast.lib        timing model at ff, 1.95 V, -40 C with the fast SPEF
cluny_ntx.sdc             the func-mode constraints as the timer read them
cluny_ntx.pins            the pin order, by edge (#N, #E, #S, #W) and position in um
========================  ==========================================================

Each timing model is written in a session that holds only its corner, so that
the fast model carries the fast clock-to-output delays. The models leave the
input driver out, so the chip adds its own. The SRAMs have a typical Liberty
view only, which every corner uses with the SDC's derates.
