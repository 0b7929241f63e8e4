cluny-ntx specification
=======================

cluny-ntx is the transmit notching and windowing block of the powerline modem.
It takes mapped carriers from the mapper, applies the tone mask and power steps,
inserts two cancellation carriers at the edges of each notch and hands the
carriers to the IFFT neighbor. It takes the cyclically extended symbol back from
the IFFT, applies the raised-cosine roll-off, overlap-adds the previous symbol's
tail and sends the samples to the AFE interface. It is one flat hardened block in
sky130hd with nine sky130_sram_1kbyte_1rw1r_32x256_8 macros, clocked at 80 MHz.

The ports, registers, ring packet and status codes are tabulated in cluny-ntx
interface.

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
clock skew (clk_core)         at most 0.5 ns at ss over registers and SRAM clock pins
MAC_UNITS                     2, from the first synthesis (2 to 6 accepted)
planned size                  74,000 synthesized cells at most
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
count other than 0 is an early start. The framing error flag is set, the new
beat is held, and the old symbol is completed with zero carriers to 2,048 beats
before the new symbol starts. A beat at count 0 without ``map_first`` is taken
as beat 0 and sets the framing error flag. A ``map_last`` before beat 2047 is an
early end, which sets the flag and completes the symbol with zero carriers.
Every symbol that leaves the block is therefore exactly 2,048 beats long, and
the symbol counters of the mask, delay, engine and insert units never disagree.

Pad beats are internal beats with map_ready low. They pass through every stage
as carriers with every mask bit clear, so they are zero at the IFFT port. A
notch edge in a pad beat still carries its z, formed with the pad carriers as
zero neighbors. After a beat with an early ``map_first``, at most two more beats
are taken before map_ready falls for the pad.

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
counted in beats, not cycles. The beat that leaves the buffer is the one that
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
progress. A notch therefore costs ``32 / MAC_UNITS`` cycles on average and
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
* The depth covers every notch, ``D >= ceil((H - L + 9) / 2) + T + P`` beats,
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
                      lower edge is inserted, as the beat D + 2 beats later       later notches unaffected
                      leaves the mask stage
refused               a configuration access while enabled or not idle            no change, answer status REFUSED
====================  ==========================================================  ====================================================

The overrun check compares carrier positions, so stalls never change it. The
first notch of the first symbol of a frame has no predecessor. An overrun
notch's result is its zero, which is in the result store from the third cycle
after the notch starts. Every flag is sticky and is cleared by writing 1 to it.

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
programmed from 0 to 248, with ``G >= R``. The window path takes every symbol
that the IFFT sends, whatever CTRL.enable holds.

Ramp
~~~~

Sample ``t`` of a ramp (``t = 4j + l`` for beat ``j`` of the ramp, lane ``l``,
``0 <= t < 4R``) has the phase and weight::

    phase(t) = (RAMP_STEP >> 1) + t * RAMP_STEP    (mod 65536)
    w(t)     = W[phase(t) >> 8]
    W[i]     = round(4096 * sin^2(pi * (i + 0.5) / 512)),  i = 0 .. 255

Software sets ``RAMP_STEP = floor(65536 / (4R))``, so that ``4R * RAMP_STEP``
never exceeds 65536 and the phase does not wrap within a ramp. W is symmetric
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

The block does not check the sample framing. ``ifft_sample_first`` starts a new
symbol wherever it comes, and beats after the announced ``2048 + G`` are sent as
middle beats. The IFFT must send exactly ``2048 + G`` beats a symbol, because the
output of a symbol of any other length is not specified.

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
down at each accepted ``afe_last``, saturating at 0 and 15. Both in one cycle
leave the count unchanged. At most 15 frames may be outstanding. STATUS reports
idle when the count is zero, the carrier path holds no beat (the held first
beat of a next frame aside), no drain or pad is in progress, and the window
path holds no sample and no stored tail awaiting a head. The carrier path stays
busy until its frame's last beat is counted as outstanding.

With no frame outstanding, idle can be 1 between the symbols of a sample frame
and in a pause of the IFFT inside a symbol, and configuration written then
leaves the output of the rest of that frame unspecified.

Configuration
-------------

Configuration is the mask and coefficient tables, the notch list, the gains, the
depth, the roll-off and the ramp step. It can be written and read back only
while CTRL.enable is 0 and STATUS.idle is 1. An access at any other time is
refused with status REFUSED, changes nothing and sets the refused flag. CTRL and
STATUS can be accessed at any time. Clearing CTRL.enable stops acceptance at the
next frame boundary. The frame in progress completes, and map_ready stays low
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
from the core when its header must leave is answered TIMEOUT. It was then either
not performed, or performed with its answer lost to a core reset. The packet
format and status codes are in cluny-ntx interface.

The node raises its request one ring cycle after it accepts a packet, once
the sampled ring reset covers the packet's last flit, and loads the held
command, address and data at that edge. A packet completed by a flit that
arrived under rst_ring_n is cleared before its request rises. The header leaves
10 ring cycles after the request rises, so the core must raise its acknowledge
within about 7 ring cycles. A register access or a table write does it in 3 to
4 core cycles and a table read in 6 to 8. The handshake ends when
the ring side sees the acknowledge fall, and the next request is accepted from
then on (cluny-ntx interface, where requests meet).

Once the ring side sees the core in reset it drops its request. The answer is
TIMEOUT where the node sees the core in reset at least two ring cycles before
the header leaves, even where an acknowledge had already arrived, because that
acknowledge can belong to a table write that the reset cancelled. Where the
reset is seen later, an answer that has arrived stands, because its access was
performed and acknowledged well before the reset.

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
                  arrives. The core finishes or drops its side of the handshake and keeps working.
both              Both domains clear. Nothing is performed until both are out of reset.
================  ==================================================================================

Only the request and acknowledge levels and the handshake control state are
reset in the handshake. The held command, address and data on the ring side and
the answer on the core side have no reset, so a reset of the source never hands
the other domain cleared or changing data, and a request whose access was under
way completes as a genuine access. The request, acknowledge and handshake
control registers are cleared synchronously from their own domain's reset
sampled by two flops, so that their paths to the held registers are timed.
Because of that sampling, the ring node drops the flits sampled at the first two
rising edges of clk_ring after rst_ring_n rises and handles them from the third
(with test_mode at 0).

Each reset must be held low for at least 8 cycles of clk_ring (400 ns). The
resetting domain needs two of its own cycles to sample the reset, and the other
domain two of its cycles to see the request, acknowledge or core-alive level
change, which is at most 4 ring cycles together. The minimum length doubles that.
The pipelines are cleared asynchronously at once.

A core reset alone does not reset the mapper, the IFFT or the AFE interface.
The chip must reset the IFFT and the ends of the mapper and AFE links with
rst_core_n and discard their frames (Integration notes, Clocks and resets),
because the frames-outstanding count and the window stage's symbol position
restart from zero.

Scan
----

Every flop is a scan flop in one of eight chains, seven on clk_core and one on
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

Each macro's read data is budgeted at about 3 ns after the falling edge (typical),
3.3 ns with the 10% derate, so a read has the 6.25 ns half cycle. Read data is
registered at the next rising edge with at most a two-way select in front. The
two mask banks' read-back ports face away from each other, so each has its
own capture register and the select follows them.

The kit gives the macro a typical Liberty view only, and every timing figure of
this block (slack, skew, the hand-off timing models) rests on that view with the
10% derate. These figures are estimates. Note that the view's read arc is far
shorter than the budget (0.38 ns from the falling edge to dout, derated, in
r08's slowest read path), so sign-off slack on a read path does not show how
much of the 3.3 ns budget it keeps. The view's delay and constraint tables
also end at 0.04 ns input slew, while the SDC allows 0.75 ns at the macro
pins, so the macro's arcs are read outside their tables.

``make sram-read-budget`` therefore gives each read port the slack that its
worst read path would keep if the macro took the whole 3.3 ns from the falling
edge, at ss in both modes on the final layout, and fails below zero. The flow
times reads at the budget while it places, builds the tree and routes: it
derates the macro's cell delay by 9.74, so that the arc at its lightest load is
the budget. The ECO keeps the SDC's derate.

Budgets at the ports
~~~~~~~~~~~~~~~~~~~~

The IFFT link leaves 12.5 - 8.1 - 0.375 = 4.0 ns inside the block for each of
its 112 data bits, so every input goes to a register beside its pin and every
output comes from one. An incoming ready drives about 50 load enables through
one buffer tree, about 1.7 ns at the slow corner. The mapper link leaves 7.1 ns,
the AFE link 5.9 ns and the ring 27.6 ns. Port budgets count from the mean
clock arrival at the port registers, and signoff holds each port register
within 0.5 ns of that mean on clk_core and 1.5 ns on clk_ring.

Clock tree
~~~~~~~~~~

The tree is built in five steps and characterized at the slow corner
(flow/cts.tcl, flow/clock_branches.tcl):

* The SRAM clock pins are taken off clk_core. The builder then makes an H-tree
  over the registers and the four clock gates, with leaves of at most 16 sinks
  within 40 um and clkbuf_4 to clkbuf_16 buffers. clk_ring gets its own tree in
  the same run.
* Each clock port gets a clkbuf_16 beside its pin, so that the port does not
  drive the 800 um of wire to the root.
* Each clock gate is hung on a branch of clkbuf_8, one every 250 um, from the
  ungated tree net whose arrival plus the branch delay (about 0.37 ns a buffer)
  comes nearest its target. The target is the mean arrival of the ungated
  registers less the gate's own latency down to its registers.
* Registers that the builder left on trunk nets get a clkbuf_16 leaf of their
  own. Every leaf whose registers arrive earlier than the latest 3% of leaves
  then gets a delay cell in front of it (clkbuf_2 or clkdlybuf4s15 to s50),
  chosen in three passes from the measured effect of each cell. A pad keeps
  the trunk's load as it was, where moving a leaf to another trunk net moved
  every leaf around it (runs r10).
* Each SRAM clock pin gets a branch the same way, ending beside the pin. Its
  target is the mean arrival of the registers that launch into that port
  (address, data, enables) or capture from it (read data). Pins more than
  0.08 ns off are hung again twice, with the branch delay fitted to the
  branches already built, and a pin still early gets a pad.

Post-tree repair then fixes slew, capacitance, setup and hold at the slow and
fast corners together, without touching clock cells.

The routing stage touches the leaves up once more on global-route parasitics
(flow/route.tcl), which follow the extracted arrivals more closely than the
placement estimate does (runs r15). Its target is the latest arrival that
every leaf can still reach: the latest leaf less what its own pads could give
back. A late leaf gets smaller cells in place of its pads, an early leaf one
more delay cell, in two passes, each measured on a fresh global route. SRAM
clock pins are leaves of their own here.

Skew target
~~~~~~~~~~~

The skew target is the spread of clk_core arrival (latest minus earliest) over
every register and SRAM clock pin. We hold it to 0.5 ns at ss. The setup
budgets set the figure, and hold repair covers what it leaves at ff.

* SRAM read, ss. 12.5 - 0.375 - 6.25 - 3.3 = 2.575 ns is left for the wire from
  the dout pin, the two-way select, the capture register's setup and the SRAM
  pin's lateness against that register. In r08's slowest read path the select
  (mux2, 0.64 ns) and the setup of an enabled scan flop (0.96 ns) take 1.6 ns
  at ss. After 0.5 ns of skew 0.475 ns remain for the wire, which is about
  500 um of buffered met3.
* Ports, ss. The incoming ready of the IFFT link has 12.5 - 8.1 - 0.375 - 1.7 =
  2.325 ns for the load-enable setup and the register's earliness. After 0.96 ns
  of setup and 0.5 ns of skew 0.865 ns remain. Port registers within 0.5 ns of
  every other sink also lie inside the 0.5 ns port-skew bound.
* Hold, ff. The fastest register-to-register paths join a flop's Q straight to
  the next flop's D. An sdfxtp_1 at ff gives 0.174 ns clock-to-Q against a hold
  time of -0.040 ns, so with the 0.05 ns uncertainty such a path has 0.164 ns
  of margin with ideal clocks. A clock buffer is about 2.7 times slower at ss
  than at ff, so 0.5 ns at ss is about 0.19 ns at ff. Registers on one leaf
  differ by far less, so only direct paths between leaves at the two ends of
  the spread need hold buffers, which the flow adds.

The spread is measured on the final layout at ss, tt and ff, in sessions of one
corner each with that corner's extracted parasitics, by our own script
(scripts/clock_skew_check.sh), which ``make signoff`` runs. It also reports each
SRAM clock pin's offset from the mean of its launch and capture registers. On
the routed layout of run r12s, before the routing stage's touch-up, the spread
was 0.592 ns at ss; placement parasitics had given 0.346 ns for the same tree.
With the touch-up, run r16 measures:

======  ==========  ========  ========  ========  ========  =================================
corner  registers   ungated   gated     SRAM      all       worst SRAM pin offset
======  ==========  ========  ========  ========  ========  =================================
ss      0.377 ns    0.331 ns  0.337 ns  0.342 ns  0.377 ns  +0.185 ns, coef_bank2 clk0
tt      0.249 ns    0.184 ns  0.170 ns  0.209 ns  0.251 ns  +0.118 ns, coef_bank2 clk0
ff      0.172 ns    0.117 ns  0.111 ns  0.141 ns  0.180 ns  -0.087 ns, mask_bank0 clk0
======  ==========  ========  ========  ========  ========  =================================

so the target is met at every corner.

Size
----

The first synthesis (run r01) counted cells by unit for every MAC_UNITS value.
At MAC_UNITS = 2 it gave 59,826 cells in 0.444 mm2, and the synthesis of the
frozen RTL in run r08 gave 59,819:

===============================  ================  ============================
unit                             cells, 2 units    estimate, 4 units
===============================  ================  ============================
engine                           27,773            14,000
window                           18,453            8,000
carrier path (mask, delay,       7,945             3,000
insert and both ports)
registers                        4,744             4,000 with the ring node
ring node                        874
top level                        37
total                            59,826            about 37,000
===============================  ================  ============================

The count lies 62% above the estimate of about 37,000 cells because our
synthesis settings map for delay with small cells, about 7 um2 a cell (0.444
mm2 over 59,826 cells), against the 12 um2 that the estimate implies (0.45 mm2
over 37,000 cells). The area is the better measure of the estimate, and 0.444
mm2 at two units is the nearest to its 0.45 mm2 of any unit count (0.49 mm2 at
three and four units). MAC_UNITS therefore stays 2, with T = 16 cycles a notch
and a notch spacing of 32 carriers.

The planned size is 74,000 cells, twice the estimate's count. The synthesized
count is held to at most 1.0 times that, and at 59,819 cells it is 0.81 of it.
The table address change of run r11 took 24 registers out, and sign-off runs
r12s and r16 count 59,735 synthesized cells.

Floorplan
---------

The die is 3:2 with the long side north, sized for 45% utilization of the final
layout. Utilization counts placed standard cells (taps, clock tree and repair
buffers included, fill and decap excluded) plus macros, over the core area, as
our own floorplan check measures it.

Scan, taps, the clock tree and repair grow the standard cells after synthesis.
The plan assumed 1.3 times. Run r08 measured 1.44 (636,000 um2 of placed cells
against 441,124 um2 synthesized), and its final layout came out at 46.2%. The
floorplan now uses 1.44::

    core area = (1.44 * cells + macros) / 0.45
              = (1.44 * 441,124 + 9 * 479.78 * 397.5) / 0.45
              = (635,219 + 1,716,413) / 0.45 = 5,225,848 um2

The margins outside the core are 22 sites (10.12 um) on the west and east and
four rows (10.88 um) on the south and north. The width is solved for a 3:2 die
around that core and rounded up to a site, the height to a row:

* die 2,826.24 x 1,884.96 um (5.327 mm2, width over height 1.499)
* core 2,806.00 x 1,863.20 um (5.228 mm2)
* planned utilization (635,219 + 1,716,413) / 5,228,139 = 45.0%

The final layout of run r16 measures 45.4% by scripts/check_floorplan.tcl.

The five macro columns take 5 x 479.78 + 2 x 20 = 2,438.9 um of the core width,
which leaves four channels of 91.5 um between columns. The floorplan script
stops if a channel would fall below 60 um, because a narrower core calls for
another macro arrangement, never another utilization.

The macros stand in two rows and five columns, by data flow from west to east,
with the datapath in the spine between the rows:

======  ================  ================  ==============================================
column  north row         south row         logic in the spine
======  ================  ================  ==============================================
1       mask_bank1 (MX)   mask_bank0 (R0)   mapper port, mask stage
2       coef_bank2 (MX)   coef_bank0 (R0)   neighbor capture, MAC units 0 and 2, register
                                            file and ring node
3       coef_bank3 (MX)   coef_bank1 (R0)   MAC units 1 and 3, result store
4       delay_bank (R0)   none              delay write port, and in the south gap the clock
                                            port buffers, reset synchronizers, and ring and
                                            test port registers
5       tail_bank1 (MX)   tail_bank0 (R0)   window stage, AFE port
======  ================  ================  ==============================================

The plan put the registers and the ring node in the south gap under column 4.
The placer puts the register file instead in the spine between columns 1 and 2,
beside the mask and coefficient banks whose table ports it writes, and the ring
node between the register file and the ring pins. In r08's placement the
register file is centered at about x 767, y 1019 um (over the west half of
column 2) and the ring node at about x 1040, y 718 um. The table ports and the
768-bit notch list to the engine outweigh the 36 ring pins, so we keep that
placement. The south gap holds the clock port buffers, the reset synchronizers
and the ring and test port registers. It stays open, with no placement
blockage.

In R0 a macro's read port faces north and in MX south, so every read port faces
the spine, except delay_bank, whose read port faces the north band where the
insert stage and the IFFT carrier pins are. A north band of 150 um stays free of
macros for the IFFT port registers and the insert stage. The IFFT pins sit above
column 4, carriers in its west half and samples in its east half. The channels
between macro columns and the 20 um channels at the west and east edges are
under soft placement blockages. Each macro's top edge lies 0.2 um below a line
of the 6.9 um global routing grid. The router gives a grid cell that a macro
covers in part no upward capacity beyond one track a pin, so no standard cell
may stand in the grid cell that holds a top edge.

Routing
~~~~~~~

Signals route on met1 to met4, clock nets on met3 and met4 except at their
pins. The global router's capacity is lowered by 45% on met1, 35% on met2 and
10% on met3 and met4, which keeps room for pin access.

Every SRAM input pin (address, data, mask and enables) gets a
sky130_fd_sc_hd__buf_4 6 um outside the macro edge beside it, before global
routing. The SRAM input pins carry a gate area of 0.06 um2 in the run-time
LEF, so a long met4 wire straight into one breaks the antenna ratio unless
dozens of diodes hang on it, and their load broke the slew limit in r12
(runs r15). The buffer leaves the pin a short wire and ends the long one on a
gate four times larger. Antennas are then repaired with diodes in five
global-route rounds, with a 30% ratio margin. The diodes load their nets, so
slew and capacitance are repaired once more, followed by three more diode
rounds for the nets that this splits, and up to three rounds after detailed
routing. Run r16 used about 3,370 diodes and left no antenna net.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, which
also cross the macros and join their met4 rings. The supplies enter at the ends
of the met5 straps on the west and east edges. Signals route on met1 to met4
only. The static drop must stay within 3% of the supply on each rail, with 6 mW
taken for every macro.

RTL freeze
----------

The RTL is frozen as of the first routed layout (run r08). Each change since
gives its reason in its commit and goes through the flow again: dea1c1a (merged
address registers below five MAC units), 054fae3 (revision 0x02 in the
sources, idle held through frame_sent, the ring request raised once the sampled
reset covers the last flit) and 1416ea0 (held request registers loaded with the
request).

Revision 0x02
-------------

Revision 0x02 answers ring node 10 instead of 9 and reads 0x02 in INFO[15:8].
Release 1.1 made it as a functional ECO on release 1.0's final routed database,
with release 1.0's sources and scripts left as they were. That ECO (eco/) and
its sign-off (signoff/cluny_ntx_rev2.toml) run at commit 9ee39e9, and the
integration notes describe it (section Revision 0x02 functional ECO).

Release 1.2 carries revision 0x02 in rtl/ together with two mends of release
1.1's function. STATUS.idle stays 0 through the cycle in which a frame's last
carrier beat is counted as outstanding (section Frames outstanding and idle),
and the ring node performs no packet whose last flit arrives while rst_ring_n
is low (section Register ring). Release 1.2 is laid out afresh by the flow of
release 1.0, with release 1.0's outline, macro places and pin shapes, and
``make signoff`` builds and signs it off with signoff/cluny_ntx.toml.

Low-power implementation (release 2.0)
--------------------------------------

Release 2.0 stops each macro port's clock in the cycles where the port is not
selected. The macro's Liberty view charges the same energy on every edge of
clk0 and clk1 whatever csb0 and csb1 hold, so the chip selects of release 1.0
save no power and only a stopped clock does. Release 2.0 has revision 0x02's
function (ring node 10, INFO[15:8] = 0x02) and is laid out afresh from its own
synthesis. Its sign-off configuration is signoff/cluny_ntx_lp.toml, its build
folder build/lp, and ``make lp-signoff`` builds and signs it off at commit
9ee39e9 (lp/). It is not signed off, and it does not carry release 1.2's
mends.

Against release 1.0 these stay the same:

* the function of revision 0x02, every port and register, both latencies and
  the throughput. The testbench is release 1.0's with revision 0x02's constant
  patch, as for release 1.1.
* the outline, the macro places and orientations, the pins and the pin order.
  Sign-off compares the ports, pins, pin order and outline with release 1.0's
  final database, and the floorplan check holds the macros to their columns,
  rows and orientations.
* the clock latency at the port registers, so that a chip timed with release
  1.0 needs no new clock balance. The mean clock arrival of the port registers
  on clk_core and on clk_ring must stay within 0.2 ns of release 1.0's at ss,
  tt and ff, and every port arc of the timing models within 0.3 ns of release
  1.0's, the arcs through the clock tree included. ``make port-latency-check``
  compares both, and ``lp-checks`` runs it against release 1.0's build. On run
  r22's builds, release 1.1 against release 1.0 gave +0.016 ns of arrival and
  0.042 ns as the largest arc difference.
* the locked limits of release 1.0. Release 2.0 adds a power target of at most
  90 mW at tt on the workload, with the 6 mW estimate for each macro included.

Macro clock gates
~~~~~~~~~~~~~~~~~

Both ports of every macro are gated, 18 gates in all. The gates sit in the gated SRAM wrapper
(ntx_sram_256x32_gated, instances rw_gate and read_gate). Each is an
ntx_clock_gate (sky130_fd_sc_hd__sdlclkp_4) with the port's chip-select term on
GATE and scan_enable on SCE. The GATE term is exactly the term whose inverse
drives csb0 or csb1. delay_bank reads and writes every beat in traffic, but
it idles between frames (88.6% of the workload run, run r28), so it is gated
too.

=============================  ================  ===========================================  ===========
instance                       port              enable (chip select)                         test enable
=============================  ================  ===========================================  ===========
u_carrier/u_mask/mask_bank0    clk0, read-write  mask_table_valid && !mask_table_addr[8]      scan_enable
u_carrier/u_mask/mask_bank0    clk1, read        read_enable0                                 scan_enable
u_carrier/u_mask/mask_bank1    clk0, read-write  mask_table_valid && mask_table_addr[8]       scan_enable
u_carrier/u_mask/mask_bank1    clk1, read        read_enable1                                 scan_enable
u_engine/coef_bank0..3         clk0, read-write  rw_enable[b] (registered)                    scan_enable
u_engine/coef_bank0..3         clk1, read        read_enable[b] (registered)                  scan_enable
u_window/tail_bank0, 1         clk0, read-write  tail_write                                   scan_enable
u_window/tail_bank0, 1         clk1, read        tail_read                                    scan_enable
u_carrier/u_delay/delay_bank   clk0, read-write  advance && write_valid                       scan_enable
u_carrier/u_delay/delay_bank   clk1, read        read_enable                                  scan_enable
=============================  ================  ===========================================  ===========

The macro samples csb, web and the address at the rising edge. A selected port
therefore sees exactly the edges of the ungated clock and an unselected port
sees none, and every access happens at the edge where it happened in release
1.0. The enables are those of release 1.0, and none is computed a cycle ahead.

In scan shift scan_enable opens every gate, and the macros see every shift
clock as in release 1.0.

Read data of a gated port
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's model drives dout unknown after every rising edge of its port clock
and loads it at the falling edge of a read. In release 1.0 dout went unknown
after every idle edge. Behind a closed gate there is no edge, so dout holds the
last read. No register may use dout outside the cycle after a read, as in
release 1.0, and the held value is never seen at a port.

Gate check
~~~~~~~~~~

A gate that opens more often than its port is selected changes no port
behavior, so the testbench cannot see it. The gated wrapper therefore asserts,
at every falling edge of clk, that each port clock rose at the last rising edge
exactly when its chip select or scan_enable was asserted. It counts the port
clock's edges with a toggle register and compares the toggle with the enable
registered on clk. While either is unknown in four-state simulation the check
is skipped. It is part of every testbench run of release 2.0, and with the
read gate's enable tied to 1 (sign-off fault open_macro_gate) every run must
fail with "read port clock does not follow its chip select".

scripts/macro_clock_check.sh counts each port's clock edges in the workload's
gate-level run against the cycles in which its chip select is asserted. With
one gate bypassed in the netlist (fault bypass_macro_gate) it must fail.

Clock tree of the gated ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built by release 1.0's method (section Clock tree above), with one
change for the gated ports. A gated SRAM port keeps its gate. The gate is taken
off clk_core before the tree is built and is then placed at the root of the
pin's branch, beside the driver of the tree net that the branch starts from,
with the branch buffers after it, so that they stop with the gate. The branch
fit counts 0.35 ns for the gate. The branch target stays the mean arrival of
the registers that launch into the port and capture from it. Leaves are still padded up to the latest 3% and touched up at routing, so
the port registers keep release 1.0's clock latency.

A shorter tree (leaves balanced to the median arrival, with a delay chain at
the root to restore the port latency) is not built, because the gating alone
is expected to meet the power target and release 1.0's tree keeps the port
latency by construction. It remains open work.

A gate's enable must set up to the gate's own clock, which sits at the root of
the branch and arrives earlier than the registers by the branch delay. At the
clock tree stage on release 2.0's placement (build/lp, commit 1f00992) setup
was +0.383 ns at ss and hold +0.050 ns at ff, against +0.355 ns and +0.055 ns
for release 1.0 at the same stage (run r22). The same stage with these
scripts on run r27's placement of release 1.0 wrote a database byte for byte
equal to r27's, so release 1.0's tree is unchanged. Release 2.0 is not yet signed off,
so its routed timing is still to be measured.

Sources
~~~~~~~

At commit 9ee39e9 rtl/ held release 1.0's sources, and make (lp/lp.mk) built
release 2.0's sources in a copy under build/lp/src in three steps:

* revision 0x02's patches from eco/ are applied to a copy of rtl/, tb/, model/
  and tests/.
* lp/rtl.patch threads scan_enable into ntx_carrier_path, ntx_mask and
  ntx_delay and swaps the nine SRAM instances to the gated wrapper.
* the gated wrapper from lp/rtl/ is added to the copy.

A define in the RTL cannot select the gates. Yosys writes each cell's source
file and line into the netlist, so any line added to a release's RTL file
changes its synthesized netlist (one added comment line changed both release
netlists of 9ee39e9). ``make netlist-check`` compares the synthesized netlist
of rtl/ with the sum of release 1.2's (flow/release_netlists.txt), after
cutting a copy's build path out of the source attributes. It runs in CI and in
``make signoff``, and the sign-off fault edited_release_rtl adds one comment
line to rtl/ntx_delay.sv, after which the check must fail.

Power
~~~~~

The power budget rests on each macro port's activity, the share of workload
cycles in which its chip select is asserted, taken from the workload
simulation. Per-instance power cannot show it, because the Liberty view
charges every edge alike. The activities, the split of release 1.0's power and
the budget of release 2.0 are in run r28.
