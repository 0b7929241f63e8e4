cluny-ntx interface
===================

Ports
-----

Every data word is packed lane 0 in the low bits, I below Q. Every input goes to
a register beside its pin and every output comes from a register beside its pin.

==========================  =====  =====  ===========  ========================================================
port                        dir    bits   clock, side  meaning
==========================  =====  =====  ===========  ========================================================
clk_core                    in     1      south        core clock, 80 MHz
rst_core_n                  in     1      south        core reset, active low, asynchronous assertion
clk_ring                    in     1      south        ring clock, 20 MHz
rst_ring_n                  in     1      south        ring reset, active low, asynchronous assertion
map_valid                   in     1      core, west   mapper beat valid
map_first                   in     1      core, west   beat 0 of a symbol
map_last                    in     1      core, west   last beat of a frame
map_data                    in     28     core, west   two carriers, 7-bit I [6:0] and Q [13:7] each
map_ready                   out    1      core, west   the block takes a beat
ifft_carrier_valid          out    1      core, north  carrier beat valid
ifft_carrier_first          out    1      core, north  beat 0 of a symbol
ifft_carrier_last           out    1      core, north  last beat of a frame
ifft_carrier_data           out    48     core, north  two carriers, 12-bit I [11:0] and Q [23:12] each
ifft_carrier_ready          in     1      core, north  the IFFT takes a beat
ifft_sample_valid           in     1      core, north  sample beat valid
ifft_sample_first           in     1      core, north  beat 0 of an extended symbol
ifft_sample_final           in     1      core, north  with first: the last symbol of a frame
ifft_sample_guard           in     12     core, north  with first: guard length G in beats
ifft_sample_data            in     64     core, north  four 16-bit signed samples
ifft_sample_ready           out    1      core, north  the block takes a beat
afe_valid                   out    1      core, east   AFE beat valid
afe_last                    out    1      core, east   last beat of a frame
afe_data                    out    48     core, east   four 12-bit signed samples
afe_ready                   in     1      core, east   the AFE takes a beat
ring_in_valid               in     1      ring, south  flit valid
ring_in_first               in     1      ring, south  header flit
ring_in_data                in     16     ring, south  flit
ring_out_valid              out    1      ring, south  flit valid
ring_out_first              out    1      ring, south  header flit
ring_out_data               out    16     ring, south  flit, 0 while ring_out_valid is low
test_mode                   in     1      south        bypasses the reset synchronizers, 0 in use
scan_enable                 in     1      south        scan shift, opens every clock gate, 0 in use
scan_in                     in     8      south        chain inputs (0 to 6 on clk_core, 7 on clk_ring)
scan_out                    out    8      south        chain outputs
==========================  =====  =====  ===========  ========================================================

Every link is valid/ready, and a beat moves at a rising edge where valid and
ready are both high. Once the block raises a valid, it keeps it high with the
beat unchanged until the beat is taken. The block does not need the sender to
hold a beat, because it takes a beat only at an edge where its own ready is
high. A ready may fall for a single cycle at any time, and no beat is lost or
repeated.

An incoming ready (ifft_carrier_ready, afe_ready) acts in its own cycle. It
drives only the load enables of its output registers and a two-entry skid buffer
beside the pins. An outgoing ready (map_ready, ifft_sample_ready) comes from a
register, with a two-entry skid buffer behind the input registers.

The port budgets are listed in Integration notes, under Links.

Ports around a reset
~~~~~~~~~~~~~~~~~~~~

While rst_core_n is low, map_ready, ifft_sample_ready and every core valid
output are low. After rst_core_n rises, ifft_sample_ready goes high at the third
rising edge of clk_core, since the window path takes samples whatever
CTRL.enable holds. map_ready stays low until CTRL.enable is set, and goes high at
the fourth clk_core edge after the one that sets enable, while the mask stage
loads its first two table words. While rst_ring_n is low, ring_out_valid is
low.

Ring packet
-----------

A packet is four 16-bit flits in four successive clk_ring cycles, the first with
ring_in_first set. A flit with ring_in_first set always starts a new packet. A
packet that is cut short by a new header, or whose flits are not in four
successive cycles, is forwarded unchanged and not performed.

======  =======  ==============================================================
flit    bits     field
======  =======  ==============================================================
0       15:12    node number (the block answers node 9 in revision 0x01, 10 in 0x02)
0       11:8     command: 1 read, 2 write, other values are no operation
0       7:4      status, 0 in a request, filled in by the addressed node
0       3:0      tag, free for the ring master, forwarded unchanged
1       15:0     register word address
2       15:0     data bits 31:16
3       15:0     data bits 15:0
======  =======  ==============================================================

The node forwards every valid flit after exactly 16 clk_ring cycles. A packet to
another node, or with status already nonzero, passes unchanged. For a packet to
the block's node with status 0 the node fills in the status. Only a read
answered OK replaces the data flits, with the register's value. Every other
answer, and every write, leaves the data flits as they came.

The node first answers BAD_COMMAND for a command other than read or write, then
RESET while it sees the core in reset, then BUSY while the previous request is
in the handshake. A request that passes these checks goes to the core, which
answers BAD_ADDRESS, then REFUSED, then OK.

=======  ===========  ==========================================================
status   name         meaning
=======  ===========  ==========================================================
0        NONE         not answered (in a request)
1        OK           performed
2        BUSY         the previous request was still in the handshake, not
                      performed
3        TIMEOUT      no answer in time, either not performed or performed with
                      its answer lost to a core reset
4        REFUSED      configuration access while enabled or not idle, not
                      performed
5        RESET        the core is in reset, not performed
6        BAD_ADDRESS  no register at that address, not performed
7        BAD_COMMAND  command neither read nor write, not performed
=======  ===========  ==========================================================

Register map
------------

Addresses are word addresses. Unused bits read 0 and ignore writes, and a write
to a read-only register or bit is ignored and answered OK. Kind "cfg" marks
configuration, which is refused for reads and writes alike unless CTRL.enable is
0 and STATUS.idle is 1.

===============  ==============  =====  ==============================================================  =========
address          name            kind   fields                                                          reset
===============  ==============  =====  ==============================================================  =========
0x0000           CTRL            rw     [0] enable                                                      0
0x0001           STATUS          ro,    [0] idle (ro), [1] framing error, [2] overrun, [3] late,        0x001
                                 w1c    [4] refused (sticky, write 1 to clear), [11:8] frames
                                        outstanding (ro)
0x0002           DEPTH           cfg    [7:0] D - 1 (D from 1 to 256)                                   255
0x0003           ROLLOFF         cfg    [7:0] R in beats (0 to 248)                                     0
0x0004           RAMP_STEP       cfg    [15:0] phase step                                               0
0x0005           NOTCH_COUNT     cfg    [5:0] number of notches (0 to 32), above 32 acts as 32 and      0
                                        reads back as written
0x0006           INFO            ro     [3:0] MAC_UNITS, [15:8] revision (0x01 or 0x02)                 -
0x0008 + p       GAIN[p]         cfg    [7:0] gain of power step p (0 to 7), 6 fraction bits            64
0x0020 + k       NOTCH[k]        cfg    [11:0] L, [27:16] H of notch k (0 to 31)                        0
0x1000 + w       MASK[w]         cfg    word w (0 to 511), carrier 8w + n in bits 4n+3:4n               none
0x2000 + 32k+i   COEF[k][i]      cfg    [11:0] real, [23:12] imaginary part of coefficient i of         none
                                        notch k (k 0 to 31, i 0 to 31)
===============  ==============  =====  ==============================================================  =========

Every other address is answered BAD_ADDRESS: 0x0007, 0x0010 to 0x001F, 0x0040
to 0x0FFF, 0x1200 to 0x1FFF and 0x2400 to 0xFFFF.

The tables live in the macros (MASK in mask_bank0 for w below 256 and
mask_bank1 above, COEF in coef_bank ``i mod 4``) and have no reset. They keep
their contents through both resets. Reading a MASK or COEF word returns what
was last written, with COEF bits 31:24 read as 0.

Revisions
---------

Two revisions of the block exist. They differ only in the two constants below,
and every other port, field and timing is the same.

========  ===========  ==================  ==========================================
revision  node number  INFO[15:8]          release
========  ===========  ==================  ==========================================
0x01      9            0x01                1.0
0x02      10           0x02                1.1, a functional ECO of 1.0
0x02      10           0x02                2.0, with gated macro clocks, laid out anew
========  ===========  ==================  ==========================================

Release 2.0 has the same ports, registers and timing at the ports as revision
0x02 and reads 0x02 in INFO[15:8]. Its macro ports are clocked only in the
cycles that select them, so the read data of an idle gated port holds its last
read where release 1.0's went unknown. No register uses the read data outside
the cycle after a read, so this is not visible at any port (cluny-ntx
specification, Low-power implementation).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - CTRL or STATUS access while data streams
     - Performed at any time. A STATUS read returns the flags and count as they
       stood before the edge at which the core performs it, and an event at that
       edge shows in the next read.
   * - configuration access while CTRL.enable is 1 or STATUS.idle is 0
     - REFUSED, for reads and writes, registers and tables. Nothing changes, the
       refused flag is set and the data flits come back as sent.
   * - access to an unused address
     - BAD_ADDRESS, whatever the enable and idle state. The refused flag is not
       set.
   * - table write or read-back while the mask stage or the engine reads the
       tables
     - Cannot happen. Both read only while the block is enabled or busy, when a
       table access is refused, so a table's read port never meets a ring access.
   * - CTRL.enable cleared during a frame
     - The frame completes with its drain. One beat after map_last can be taken
       and is held, and map_ready stays low until enable is set again. Setting
       enable again before the frame ends changes nothing for that frame.
   * - CTRL.enable set while a frame is still in the IFFT or the window path
     - Performed. The mapper link opens once the carrier path is between
       frames, and configuration stays refused until enable is cleared again
       and STATUS.idle is 1.
   * - a STATUS flag's event and a write of 1 to it at one edge
     - The flag stays set (the event wins).
   * - ifft_carrier_last and afe_last taken at one edge
     - The frames-outstanding count is unchanged. It saturates at 0 and 15.
   * - two requests to the block's node close together
     - The first is performed. The second is answered BUSY and not performed if
       its header reaches the node before the first handshake has ended, and is
       performed otherwise. Requests are performed in ring order, one at a time.
       In simulation the handshake ends 7 to 8 ring cycles after the first
       header, or 7 to 9 after a table read, depending on the phase between the
       clocks (the later figure where their edges coincide). A packet of
       another node between them changes nothing.
   * - a request with an unknown command
     - BAD_COMMAND, also while the node is busy or sees the core in reset.
   * - one word of a streaming bank read and written at one edge
     - Never, because of the delay write register and the tail forward
       (cluny-ntx specification, streaming banks).
   * - rst_ring_n during a transfer
     - A request whose four flits all arrived before rst_ring_n fell is
       performed by the core, since the request level stays high for at least
       one ring cycle (four clk_core cycles), and its answer is lost. A packet with a flit that arrived
       while rst_ring_n was low is not performed. The node drops every flit it
       holds and every flit that arrives while rst_ring_n is low, those of
       other nodes included. The held command, address and data stay as they
       were.
   * - rst_core_n during a transfer
     - A request whose header the node decodes while it sees the core in reset
       is answered RESET and not performed. Any other request is answered
       TIMEOUT where no answer has arrived, or where the node sees the core in
       reset at least two ring cycles before its header leaves, and keeps the
       core's answer otherwise. A request answered TIMEOUT may have been
       performed, and a table write that was performed stays in the table. In
       simulation a header sampled more than about 1.5 ring cycles before
       rst_core_n fell was answered TIMEOUT and a later one RESET. TIMEOUT held
       for a core reset falling up to about 11 ring cycles after the header,
       and a later one left the core's answer.
   * - access at the end of rst_ring_n
     - Flits sampled at the first two rising edges of clk_ring after rst_ring_n
       rises are dropped and not forwarded. From the third edge on, flits are
       forwarded and requests answered. The first request can be answered BUSY
       while the core lowers an acknowledge from before the reset.
   * - access at the end of rst_core_n
     - A request whose header the node samples after rst_core_n rises is
       performed normally. In simulation a header sampled up to about 1.4 ring
       cycles before rst_core_n rose was performed too, so a test must accept
       OK or RESET in the last two ring cycles of the reset.
