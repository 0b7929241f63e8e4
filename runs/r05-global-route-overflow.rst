r05: global route overflow at the macro edges
=============================================

flow/route.tcl ran on the clock tree of r04 (6 threads, 7 minutes) and stopped
at global routing:

::

    met2            567600        155979           27.48%             0 /  3 / 73
    met3            607470        103907           17.10%             1 /  0 / 10
    met4            385155         37404            9.71%             0 /  1 /  9
    Total          2094476        421050           20.10%             1 /  4 / 92
    [ERROR GRT-0116] Global routing finished with congestion.

Overall usage is only 20%, so the overflow is local. All 54 congested grid
cells are vertical and lie in two rows: y 503.7 to 510.6 um, the top edge of
the south macros, and y 1,697.4 to 1,704.3 um, the top edge of the north
macros. Their nets are the SRAM pins there (mask read data, coefficient bank
write data). The floorplan put each top edge 0.8 um above a multiple of the
6.9 um grid, so the 1.06 um pins straddled the grid line and 0.26 um of each
lay in the grid cell inside the macro, which has no vertical capacity.

Fix: the floorplan now puts the top edges 1.5 um above the grid, which keeps
each pin wholly in the grid cell outside the macro (and the bottom-edge pins
4.2 um above a grid line). An attempt to move the grid instead with
global_route -grid_origin changed nothing. The fix needs a new placement, so it
is judged in the next run.

Not reached: detailed routing, DRC, extracted timing, antennas, GDS.
