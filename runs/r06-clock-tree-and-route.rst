r06: full flow from commit 02a6577 to global routing
====================================================

`make route` rebuilt synthesis, floorplan, placement and the clock tree from
commit 02a6577 (8 threads), with the macro top edges 1.5 um above the 6.9 um
routing grid and the flow's test-input bound into clk_ring.

Placement: setup +1.095 ns, hold +0.068 ns, 45% (report_design_area
2,307,322 um2).

Clock tree, with estimated parasitics (the stage's own lines):

::

    slow max: worst slack 0.779 ns, tns 0.000 ns
    slow min: worst slack 0.212 ns, tns 0.000 ns
    fast max: worst slack 2.984 ns, tns 0.000 ns
    fast min: worst slack 0.049 ns, tns 0.000 ns
    clk_core register clock arrival at slow: 4.157 to 5.393 ns over 6975 registers
    largest SRAM clock offset from the registers around it: 0.891 ns

=====================  ===================  ===================
figure                 r04 (before)         r06 (after)
=====================  ===================  ===================
slow setup WNS (ns)    -0.375               +0.779
slow setup TNS (ns)    -52.277              0
fast hold WNS (ns)     +0.046               +0.049
hold buffers           427                  440
=====================  ===================  ===================

The setup misses of r04 are gone with the test-input bound. The register
arrival spread (1.24 ns at slow) and the late SRAM clock pins remain, and
both break sign-off's port-skew bound; they are the next clock work.

Global routing still overflowed, at the same two rows of grid cells:

::

    met2            567600        157177           27.69%             0 /  3 / 79
    met3            607464        101917           16.78%             1 /  0 / 11
    met4            385180         35988            9.34%             0 /  1 / 12
    Total          2094595        419948           20.05%             1 /  4 / 102
    [ERROR GRT-0116] Global routing finished with congestion.

So the 1.5 um offset did not cure it (92 before, 102 after). Every congested
cell still lies in the row that holds a macro's top edge (y 503.7 to 510.6 and
1,697.4 to 1,704.3 um). We now read it as the macro's obstruction reaching
into that row of grid cells, which takes away its vertical capacity wherever
it overlaps, whatever the offset; the pins are reached only by planar access
on met4 (macroValidViaAp = 0). Detailed routing was not started.

The congested rows hold the south macros' top edges at y = 505.2 um (R0,
the read ports' dout1 and addr1 pins) and the north macros' top edges at
y = 1,698.9 um (MX, the read-write ports' din0, dout0, addr0 and wmask0 pins,
about 80 a macro). The nets named in the report are those pins' nets (the mask
banks' read data, the coefficient banks' table data), so the open question is
how many of those pins can leave one row of grid cells vertically, not the
channels between the macros.

A global route alone on the same clock-tree database with the layer
adjustments lowered (met2 0.35 to 0.2, met4 0.1 to 0) raised met2's capacity
from 567,600 to 707,527 and still overflowed:

::

    met2            707527        168674           23.84%             0 /  2 / 74
    met4            456522         25223            5.53%             0 /  1 / 15
    Total          2305864        418300           18.14%             2 /  4 / 97

So the overflow does not follow the global capacity. The next step is a
change at the macro edges themselves: a routing or placement keep-out a
grid cell deep above each top edge, or a different offset chosen from the
pins' access points, judged at global routing before anything else.

Before that, a global route with region adjustments of 0 over the two edge
rows (r06c) reported capacities about 45 times the tracks that exist, so the
region call did not do what was meant. It was stopped and gives no result.
