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
ring_out_data               out    16     ring, south  flit
test_mode                   in     1      south        bypasses the reset synchronizers
scan_enable                 in     1      south        scan shift, opens every clock gate
scan_in                     in     8      south        chain inputs (seven core, one ring)
scan_out                    out    8      south        chain outputs
==========================  =====  =====  ===========  ========================================================

Port budgets, measured from the mean clock arrival at the port registers:

===============  =============  ==============
interface        input delay    output delay
===============  =============  ==============
mapper           5.0 ns         5.0 ns
IFFT             8.1 ns         8.1 ns
AFE              6.25 ns        6.25 ns
ring             22 ns          22 ns
scan and test    40% of period  40% of period
===============  =============  ==============

An incoming ready (ifft_carrier_ready, afe_ready) acts in its own cycle: it
drives only the load enables of its output registers and a two-entry skid buffer
beside the pins. An outgoing ready (map_ready, ifft_sample_ready) comes from a
register, with a two-entry skid buffer behind the input registers. A ready may
fall for a single cycle at any time, and no beat is lost or repeated.

Ring packet
-----------

A packet is four 16-bit flits in four successive clk_ring cycles, the first with
ring_in_first set. A flit with ring_in_first set always starts a new packet, and
a packet cut short by it is forwarded unchanged and not performed.

======  =======  ==============================================================
flit    bits     field
======  =======  ==============================================================
0       15:12    node number (the block answers node 9)
0       11:8     command: 1 read, 2 write, other values are no operation
0       7:4      status, 0 in a request, filled in by the addressed node
0       3:0      tag, free for the ring master, forwarded unchanged
1       15:0     register word address
2       15:0     data bits 31:16
3       15:0     data bits 15:0
======  =======  ==============================================================

The node forwards every flit after exactly 16 clk_ring cycles. A packet to
another node, or with status already nonzero, passes unchanged. For a packet to
node 9 with status 0 the node fills in the status, and for a read that succeeds
it replaces the data flits with the register's value. A write returns its data
flits unchanged. A command other than read or write is answered BAD_COMMAND.

=======  ===========  ==========================================================
status   name         meaning
=======  ===========  ==========================================================
0        NONE         not answered (in a request)
1        OK           performed
2        BUSY         the previous request was still in the handshake; not performed
3        TIMEOUT      no answer in time; not performed, or performed and its answer
                      lost to a core reset
4        REFUSED      configuration access while enabled or not idle; not performed
5        RESET        the core is in reset; not performed
6        BAD_ADDRESS  no register at that address; not performed
7        BAD_COMMAND  command neither read nor write; not performed
=======  ===========  ==========================================================

Register map
------------

Addresses are word addresses. Unused bits read 0 and ignore writes. Kind "cfg"
marks configuration, which is refused unless CTRL.enable is 0 and STATUS.idle
is 1.

===============  ==============  =====  ==============================================================  =========
address          name            kind   fields                                                          reset
===============  ==============  =====  ==============================================================  =========
0x0000           CTRL            rw     [0] enable                                                      0
0x0001           STATUS          ro,    [0] idle (ro), [1] framing error, [2] overrun, [3] late,        0
                                 w1c    [4] refused (sticky, write 1 to clear), [11:8] frames
                                        outstanding (ro)
0x0002           DEPTH           cfg    [7:0] D - 1 (D from 1 to 256)                                   255
0x0003           ROLLOFF         cfg    [7:0] R in beats (0 to 248)                                     0
0x0004           RAMP_STEP       cfg    [15:0] phase step                                               0
0x0005           NOTCH_COUNT     cfg    [5:0] number of notches (0 to 32; above 32 acts as 32)          0
0x0006           INFO            ro     [3:0] MAC_UNITS, [15:8] 0x01 (revision)                         -
0x0008 + p       GAIN[p]         cfg    [7:0] gain of power step p (0 to 7), 6 fraction bits            64
0x0020 + k       NOTCH[k]        cfg    [11:0] L, [27:16] H of notch k (0 to 31)                        0
0x1000 + w       MASK[w]         cfg    word w (0 to 511): carrier 8w + n in bits 4n+3:4n               -
0x2000 + 32k+i   COEF[k][i]      cfg    [11:0] real, [23:12] imaginary part of coefficient i of         -
                                        notch k (k 0 to 31, i 0 to 31)
===============  ==============  =====  ==============================================================  =========

The tables live in the macros (MASK in mask_bank0 for w below 256 and
mask_bank1 above, COEF in coef_bank ``i mod 4``) and have no reset. Reading a
MASK or COEF word returns what was last written.

Where requests meet
-------------------

============================================  ====================================================================
case                                          outcome
============================================  ====================================================================
ring access against the datapath              Configuration is refused unless disabled and idle, so the datapath
                                              never reads a table word that the ring writes. CTRL and STATUS
                                              accesses are taken between datapath cycles in any order.
STATUS flag set and written 1 in one cycle    the flag stays set (the new event wins)
configuration while enabled                   REFUSED, no change, refused flag set
same word in a streaming bank                 never in one cycle: the delay write register and the tail
                                              forward (specification, streaming banks)
request during the handshake                  BUSY, not performed
rst_ring_n during a transfer                  the held command, address and data stay; the core completes the
                                              access it has begun and drops its answer; the ring restarts idle
rst_core_n during a transfer                  the core drops the access if it has not begun it, else it was
                                              performed; the ring side answers TIMEOUT or RESET
access in the first cycle after a reset       performed normally once the node sees the other domain out of
                                              reset; before that, RESET
============================================  ====================================================================
