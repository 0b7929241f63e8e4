r04: first clock tree
=====================

flow/cts.tcl ran on the placed database of r02 (commit 6a6f569 RTL, 6 threads,
2 minutes 33 seconds), before the script was committed. The SRAM clock pins
are taken off clk_core, the tree is built at the slow corner, and each SRAM pin
is then hung on the nearest ungated leaf. The SDC is read again with
clock_tree_built set, and timing is repaired at both corners.

=================  ==================  ==================
corner             setup WNS / TNS     hold WNS / TNS
=================  ==================  ==================
ss_100C_1v60       -0.375 / -52.277    +0.264 / 0
ff_n40C_1v95       +2.915 / 0          +0.046 / 0
=================  ==================  ==================

Repair inserted 109 buffers for slew and capacitance and 427 hold buffers
(hold went from -0.645 to +0.050 ns). Design area 2,333,580 um2, 46%.

Diagnosis:

* Every setup miss read was scan_enable into a clk_ring register's scan
  enable pin. In the flow the test inputs are free, and the clk_core to
  clk_ring crossing bound of 12.5 ns took them, with the tree's 4.7 ns latency
  added at the input's reference pin and ignored at the register. Sign-off
  holds scan_enable constant and never times this path. Fix: the flow's
  branch of the SDC bounds the test inputs into clk_ring at the 50 ns shift
  period. Not every one of the 299 endpoints was read, so some may be of
  another kind.
* Register clock arrival spreads from 4.195 to 5.301 ns at the slow corner,
  far over the 300 ps port-skew bound. The late registers sit behind the
  multiply-accumulate clock gate, whose 940 sinks spread over about
  1.2 x 1.7 mm.
* The clk_core and clk_ring roots have 1.19 and 1.01 ns of slew against the
  0.75 ns limit, because each port drives about 800 um of wire to its root
  buffer.
* The SRAM pins on the spine lie within 0.02 to 0.18 ns of the registers
  around them, but the clk0 pins on the outer edges hang on leaves up to
  724 um away and arrive up to 0.71 ns late (tail_bank0/clk0 5.345 ns against
  4.636 ns for its registers).

Open: a buffer beside each clock pin, a local buffer for the outer SRAM clock
pins, and a split of the MAC clock gate by region.
