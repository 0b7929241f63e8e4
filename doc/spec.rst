cluny-ntx specification
=======================

cluny-ntx is the transmit notching and windowing block of the powerline modem.
It takes mapped carriers from the mapper, applies the tone mask and power steps,
inserts two cancellation carriers at the edges of each notch and hands the
carriers to the IFFT neighbor. It takes the cyclically extended symbol back from
the IFFT, applies the raised-cosine roll-off, overlap-adds the previous symbol's
tail and sends the samples to the AFE interface. It is one flat hardened block in
sky130hd with nine sky130_sram_1kbyte_1rw1r_32x256_8 macros, clocked at 80 MHz.

Ports, registers, the ring packet and the status codes are tabulated in the
interface document (cluny-ntx interface). This document gives the behavior and
every number that verification needs.

Clocks, modes and targets
-------------------------

============================  =====================================================
item                          value
============================  =====================================================
clk_core                      80 MHz (12.5 ns), every datapath register and macro
clk_ring                      20 MHz (50 ns), asynchronous to clk_core
func mode                     both clocks at their own rates
shift mode                    both clocks at 20 MHz, scan_enable = 1, test_mode = 1
setup corner                  ss, 1.60 V, 100 C, 5% OCV, 375 ps uncertainty
hold corners                  ss and ff, 50 ps uncertainty
macro derate                  10% on the macros, which have a typical view only
MAC_UNITS                     2 (set by the first synthesis), 2 to 6 accepted
signal layers                 met1 to met4, power grid on met4 and met5
static IR drop                at most 3% per rail, 6 mW per active macro
carrier latency               D + at most 8 cycles
sample latency                at most 7 cycles
throughput                    2 carriers and 4 samples a cycle, sustained
============================  =====================================================

Carrier path
------------

A symbol is 4,096 carriers, carried two to a beat in 2,048 beats. Carrier ``c``
of a symbol lies in beat ``c div 2``, lane ``c mod 2``. The mapper marks beat 0
of each symbol with ``map_first`` and the last beat of a frame with
``map_last``. Every link is valid/ready, and a beat moves at a rising edge of
clk_core where valid and ready are both high.

Framing
~~~~~~~

The mask stage counts beats within a symbol. A beat with ``map_first`` at a
count other than 0 is an early start: the framing error flag is set, the new
beat is held, and the old symbol is completed with zero carriers to 2,048 beats
before the new symbol starts. A beat at count 0 without ``map_first`` is taken
as beat 0 and sets the framing error flag. A ``map_last`` before beat 2047 is an
early end: the flag is set and the symbol is completed with zero carriers. Every
symbol that leaves the block is therefore exactly 2,048 beats long, and the
symbol counters of the mask, delay, engine and insert units never disagree.

Pad beats are internal beats with map_ready low. They pass through every stage
as carriers with every mask bit clear, so they are zero at the IFFT port,
including the carriers at notch edges (the engine treats their neighbors as
zero).

Mask and gain
~~~~~~~~~~~~~

Each carrier has a 4-bit table entry. Bit 3 is the tone-mask bit (1 means the
carrier is used) and bits 2:0 are its power step ``p``. The gain table holds
eight unsigned 8-bit gains ``g[p]`` with six fraction bits (64 is unity). For a
used carrier with 7-bit signed parts ``x`` (I and Q alike)::

    y = sat8((x * g[p] + 32) >>> 6)

where ``>>>`` is an arithmetic shift (floor) and ``sat8`` clamps to -128..127.
A masked carrier gives ``y = 0`` for both parts. The mask stage sends 8-bit
signed I and Q per carrier.

Delay buffer
~~~~~~~~~~~~

The delay buffer holds the mask output for D beats, D programmed from 1 to 256.
It advances one beat for each beat that the mask stage delivers, so its delay is
counted in beats, not cycles: the beat that leaves the buffer is the one that
entered D beats before the beat now entering. After the beat with ``map_last``
the block drains the buffer with D internal beats while map_ready is low, so
every carrier of the frame leaves and none of the drain beats does. The first D
beats of a frame produce no output.

Exactly one beat can be accepted after ``map_last`` before map_ready falls,
because map_ready comes from a register. That beat is the first beat of the next
frame. It is held in the input buffer until the drain has finished and enable is
set, and it is then processed with the configuration in force at that time. It
does not count against the idle report.

Notches and cancellation carriers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Notch ``k`` (0 to NOTCH_COUNT - 1, at most 32) has a lower edge carrier ``L(k)``
and an upper edge carrier ``H(k)``. Its 16 neighbors are the mask-stage outputs
``n[j]``::

    n[j] = carrier L - 8 + j      for j = 0 .. 7
    n[j] = carrier H + 1 + j - 8  for j = 8 .. 15

Coefficient ``i`` (0 to 31) of notch ``k`` is a 12-bit complex value ``a[i]``,
real part in bits 11:0 and imaginary part in bits 23:12, both signed with 11
fraction bits. Edge ``e`` (0 for L, 1 for H) gets the complex sum::

    s[e] = sum over j of n[j] * a[16 * e + j]
    z[e] = sat12((s[e] + 64) >>> 7)        (real and imaginary parts alike)

Coefficient ``i`` of notch ``k`` is stored in coef_bank ``i mod 4`` at word
``8k + i div 4``, bits 23:0, and is written at table address 0x2000 + 32k + i.

The engine issues the 32 complex multiply-accumulates of each notch as one
continuous stream, MAC_UNITS a cycle, with one notch queued behind the one in
progress, so a notch costs ``32 / MAC_UNITS`` cycles on average and
``T = ceil(32 / MAC_UNITS)`` cycles at most (16, 11, 8, 7 and 6 for 2 to 6
units). A notch starts when the beat holding carrier ``H + 8`` leaves the mask
stage.

Notch rules
~~~~~~~~~~~

Software must keep these rules. The block checks the spacing rule and reports the
others' consequences through the late flag.

* Notches are sorted by L, do not overlap (``L(k+1) > H(k)``), and keep
  ``8 <= L < H <= 4087``.
* Successive notch starts ``S(k) = H(k) + 8`` lie at least
  ``M = ceil(64 / MAC_UNITS)`` carriers apart (32, 22, 16, 13 and 11 for 2 to 6
  units), and so do the last start of a symbol and the first of the next
  (``4096 + S(0) - S(last) >= M``).
* The depth covers every notch: ``D >= ceil((H - L + 9) / 2) + T + P`` beats,
  where ``P = 12`` is the engine's fixed pipeline depth (capture of the last
  neighbor to the result store, one queued cycle included).

Errors
~~~~~~

====================  ==========================================================  ====================================================
flag (STATUS)         set when                                                    outcome
====================  ==========================================================  ====================================================
framing error         early ``map_first``, missing ``map_first`` at beat 0, or    the symbol is completed with zero carriers
                      early ``map_last``
overrun               a notch start lies fewer than M carriers after the          zero at both edges of that notch, nothing stalls,
                      previous start in the same frame (across the symbol          later notches unaffected
                      boundary too)
late                  a notch's result is not in the result store when its        zero at both edges of that notch, nothing stalls,
                      lower edge leaves the delay buffer                          later notches unaffected
refused               a configuration access while enabled or not idle            no change, answer status REFUSED
====================  ==========================================================  ====================================================

The overrun check compares carrier positions, so stalls never change it. The
first notch of the first symbol of a frame has no predecessor. Every flag is
sticky and is cleared by writing 1 to it.

A notch whose depth rule holds is never late. Back-pressure only ever makes a
result earlier relative to the stream, so a late result is seen only with the
depth rule broken. The reference model flags late exactly the notches that
break the depth rule. Tests of the late flag use a depth well below the rule or
at or above it, because a notch a few beats below the rule may still be on time
in the RTL.

Insertion
~~~~~~~~~

Data carriers are scaled to 12 bits by four left shifts (``y * 16``). At carrier
``L(k)`` the block sends ``z[0]`` of notch k, and at ``H(k)`` it sends ``z[1]``,
replacing the carrier. Carriers between L and H pass as the mask stage made them
(software masks them). The IFFT carrier port sends lane 0 in bits 23:0 and lane 1
in bits 47:24, I below Q. ``ifft_carrier_first`` marks beat 0 of every symbol and
``ifft_carrier_last`` the last beat of the frame.

Carrier latency
~~~~~~~~~~~~~~~

With no back-pressure, the IFFT beat that holds the carriers of mapper beat ``n``
is taken at most D + 8 cycles after the rising edge that accepted mapper beat
``n``. The beats of one frame leave at one a cycle, the drain included.

Window path
-----------

The IFFT returns an extended symbol of ``2048 + G`` beats, four 16-bit signed
samples a beat, lane 0 in bits 15:0. ``ifft_sample_first`` marks beat 0 of each
extended symbol, and with it ``ifft_sample_guard`` gives G in beats and
``ifft_sample_final`` marks the last symbol of a frame. The roll-off is R beats,
programmed from 0 to 248, with ``G >= R``.

Ramp
~~~~

Sample ``t`` of a ramp (``t = 4j + l`` for beat ``j`` of the ramp, lane ``l``,
``0 <= t < 4R``) has the phase and weight::

    phase(t) = (RAMP_STEP >> 1) + t * RAMP_STEP    (mod 65536)
    w(t)     = W[phase(t) >> 8]
    W[i]     = round(4096 * sin^2(pi * (i + 0.5) / 512)),  i = 0 .. 255

Software sets ``RAMP_STEP = round(65536 / (4R))``. W is symmetric
(``W[255 - i] = 4096 - W[i]``) and lies in 0..4096.

Overlap-add
~~~~~~~~~~~

For each sample ``x``::

    head beat j (0 <= j < R):   h = (x * w(4j + l) + 2048) >>> 12
                                out = sat12((h + tail[j][l] + 8) >>> 4)
    middle beats:               out = sat12((x + 8) >>> 4)
    tail beat j (0 <= j < R):   v = (x * (4096 - w(4j + l)) + 2048) >>> 12

Head beats are the first R beats of the extended symbol and tail beats the last
R. A tail beat is stored as ``tail[j]`` and not sent, except in a final symbol,
where it is sent at once as ``out = sat12((v + 8) >>> 4)``. The first symbol of a
frame, and every symbol after a final one, adds zero in place of a stored tail.
A non-final symbol thus sends ``2048 + G - R`` beats and a final symbol
``2048 + G``. ``afe_last`` marks the last beat of a final symbol. With R = 0
every beat is a middle beat.

Sample latency
~~~~~~~~~~~~~~

A stored tail waits R beats by the nature of overlap-add, so the latency is
counted for each AFE beat from the newest IFFT beat that it contains. With no
back-pressure that is at most 7 cycles, from the rising edge that accepts the
IFFT beat to the rising edge at which the AFE beat is taken. For R = 1 and 2 the
read of a stored tail can fall on the cycle of its own write, and the tail value
is then forwarded from the write.

Frames outstanding and idle
---------------------------

A frame can be inside the IFFT while both of the block's paths are empty. The
block counts frames outstanding, up at each accepted ``ifft_carrier_last`` and
down at each accepted ``afe_last``, saturating at 0 and 15. STATUS reports idle
when the count is zero, the carrier path holds no beat (the held first beat of a
next frame aside), no drain or pad is in progress, and the window path holds no
sample and no stored tail awaiting a head.

Configuration
-------------

Configuration is the mask and coefficient tables, the notch list, the gains, the
depth, the roll-off and the ramp step. It can be written and read back only
while CTRL.enable is 0 and STATUS.idle is 1. An access at any other time is
refused with status REFUSED, changes nothing and sets the refused flag. CTRL and
STATUS can be accessed at any time. Clearing CTRL.enable stops acceptance at the
next frame boundary: the frame in progress completes, and map_ready stays low
until enable is set again. Because configuration never changes while a path is
busy, a table's read port never meets a write, and the coefficient banks'
read-write ports are free for the engine when MAC_UNITS exceeds 4.

Streaming banks
---------------

The delay bank writes each beat through a one-beat register, so at D = 256 the
read of a word comes before its overwrite. At D = 1 the read is forwarded from
that register. The tail banks forward the tail value when a head read would meet
its own write (R = 1 and 2). No macro ever sees a read and a write of one word in
one cycle.

Register ring
-------------

The ring node forwards every flit after exactly 16 clk_ring cycles and answers a
request to its own node number in place. The request crosses to clk_core as a
four-phase handshake whose command, address and data are held stable while the
request is high, and the answer returns the same way. The node accepts one
request at a time. A request that arrives while the previous one is still in
the handshake is answered BUSY and not performed. A request that has no answer
from the core when its header must leave is answered TIMEOUT; it was either not
performed or was performed and its answer lost to a core reset. The packet
format and status codes are in the interface document.

The core must acknowledge within 8 ring cycles of the request, which a register
access does in about 4 core cycles and a table access in about 6. Requests are
accepted at least 6 ring cycles apart, header to header, so in a stream of
back-to-back packets to this node every other one is answered BUSY. Once the
ring side sees the core in reset it drops its request, and the answer is
TIMEOUT, even where an acknowledge had already arrived, because that
acknowledge can belong to a table write that the reset cancelled. A header
that arrives in the first clk_ring cycle after rst_ring_n is released is
dropped, because the release takes two flops; a header one cycle later is
answered.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. test_mode bypasses the synchronizers
so that the tester controls the resets.

================  ==================================================================================
reset             behavior
================  ==================================================================================
rst_core_n        Clears every core register (the tables in the macros keep their contents). While
                  asserted, map_ready and ifft_sample_ready are low, every valid output is low, and
                  the ring node answers every request to it with status RESET. The core side leaves
                  reset waiting for the request to be low, so a request from before the reset is
                  never performed afterwards.
rst_ring_n        Clears the ring node. While asserted the node drives no flits and drops what
                  arrives. The core finishes or drops its side of the handshake. The core keeps
                  working.
both              Both domains clear. Nothing is performed until both are out of reset.
================  ==================================================================================

Only the request and acknowledge levels and the handshake control state are
reset in the handshake. The held command, address and data on the ring side and
the answer on the core side have no reset, so a reset of the source never hands
the other domain cleared or changing data, and a request whose access was under
way completes as a genuine access. The request, acknowledge and handshake
control registers are cleared synchronously, from their own domain's reset
sampled by two flops, so that their paths to the held registers are timed.

Minimum reset length: each reset must be held low for at least 8 cycles of
clk_ring (400 ns at 20 MHz). That covers the two-flop sampled clear in the
resetting domain, the other domain's two-flop synchronizers for the request,
acknowledge and reset-state levels, and the pipelines that the reset clears.

A core reset alone does not reset the mapper, the IFFT or the AFE interface.
Integration must reset the IFFT and the ends of the mapper and AFE links with
rst_core_n and discard their frames (see the integration notes), because the
frames-outstanding count and the window stage's symbol position restart from
zero.

Scan
----

Every flop is a scan flop in eight chains: seven on clk_core and one on
clk_ring, on scan_in[7:0] and scan_out[7:0], stitched by location. Clock gates
are transparent while scan_enable is 1. No chain ends on the first stage of a
synchronizer.

Clocking
--------

clk_core is the only clock of the datapath, the macros included. Clock gates
(sky130_fd_sc_hd__sdlclkp with scan_enable on its test enable) sit on the notch
list and gain registers, the result store, the multiply-accumulate array and the
window multipliers. clk_ring clocks only the ring node. The two clocks meet only
in the request and answer of the four-phase handshake, whose levels pass two-flop
synchronizers and whose held command, address, data and answer are qualified by
them. Those paths are bounded to one clk_core period with set_max_delay and have
no hold check.

Each macro gives read data about 3 ns after the falling edge (typical view, with
a 10% derate at sign-off), so a read has the 6.25 ns half cycle. Read data is
registered at the next rising edge with at most a two-way select in front.

Budgets at the ports
~~~~~~~~~~~~~~~~~~~~

The IFFT link leaves 12.5 - 8.1 - 0.375 = 4.0 ns inside the block for each of
its 112 data bits, so every input goes to a register beside its pin and every
output comes from one. An incoming ready drives about 50 load enables through
one buffer tree, about 1.7 ns at the slow corner. The mapper link leaves 7.1 ns,
the AFE link 5.9 ns and the ring 27.6 ns.

Size
----

The block was estimated at about 37,000 cells with four multiply-accumulate
units: about 14,000 in the engine, 8,000 in the window stage, 4,000 in the
registers and ring node, 3,000 in the mask, delay and insert stages, and the
rest in port buffers and synthesis buffers. The first synthesis counts cells by
unit, and MAC_UNITS is set to the value whose count comes nearest 37,000.

Floorplan
---------

The die is 3:2 with the long side north, sized for 45% utilization of the final
layout, counted as placed standard cells (taps, clock tree and repair buffers
included, fill and decap excluded) plus macros, over the core area.

* Macros: nine of 479.78 x 397.5 um, 1.72 mm2 together.
* Standard cells: scan, taps, the clock tree and repair add about 30% to the
  synthesized cell area, so the core is sized from the synthesized area times
  1.3 and corrected once a full pass has measured it. With about 0.45 mm2
  synthesized that gives a core of about 2,770 x 1,845 um.
* Five macro columns need 5 x 479.78 + 4 x 60 + 2 x 20 = 2,679 um. A core
  narrower than that calls for another macro arrangement, never another
  utilization.

The macros stand in two rows and five columns, by data flow from west to east,
with the datapath in the spine between the rows:

======  ================  ================  ==============================================
column  north row         south row         logic in the spine
======  ================  ================  ==============================================
1       mask_bank1 (MX)   mask_bank0 (R0)   mapper port, mask stage
2       coef_bank2 (MX)   coef_bank0 (R0)   neighbor capture, MAC units 0 and 2
3       coef_bank3 (MX)   coef_bank1 (R0)   MAC units 1 and 3, result store
4       delay_bank (R0)   none              delay write port, registers and ring node in
                                            the south gap
5       tail_bank1 (MX)   tail_bank0 (R0)   window stage, AFE port
======  ================  ================  ==============================================

In R0 a macro's read port faces north and in MX south, so every read port faces
the spine, except delay_bank, whose read port faces the north band where the
insert stage and the IFFT carrier pins are. A north band of about 150 um stays
free of macros for the IFFT port registers and the insert stage. The IFFT pins
sit above column 4, carriers in its west half and samples in its east half.
Channels between macro columns are about 60 um and those at the west and east
edges about 20 um, all under soft placement blockages. Each macro's top edge
lies 0.2 um below a line of the 6.9 um global routing grid. The router gives
a grid cell that a macro covers in part no upward capacity beyond one track a
pin, so no standard cell may stand in the grid cell that holds a top edge.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, which
also cross the macros and join their met4 rings. The supplies enter at the ends
of the met5 straps on the west and east edges. Signals route on met1 to met4
only. The static drop must stay within 3% of the supply on each rail, with 6 mW
taken for every macro.

RTL freeze
----------

The RTL is frozen as of the first routed layout (run r08), unchanged since
commit dd2ebec. From here on an RTL change needs a reason from a report, a
review or a failing test, given in its commit, and a new run through the flow.
