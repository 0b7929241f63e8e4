r03: placement rebuilt by CI from commit d862ae7
================================================

`.ci/run` on a clean clone of commit d862ae7, with an empty HOME, rebuilt
synthesis, floorplan, power grid, scan and placement from the committed files
and ran the sign-off subsets and the floorplan check, in about 24 minutes on 8
threads. It differs from r02 only in the flow scripts, which gained repair
margins and one tie cell for each tied SRAM pin between the two runs.

::

    worst slack max 1.043
    tns max 0.000
    worst slack min 0.065
    Design area 2306989 um^2 45% utilization.
    largest slew at SRAM address and mask pins: 0.656 ns

=====================  ========  ========
figure                 r02       r03
=====================  ========  ========
setup WNS (ns)         +0.715    +1.043
hold WNS (ns)          +0.065    +0.065
SRAM pin slew (ns)     0.733     0.656
slew and cap misses    2         0
=====================  ========  ========

The floorplan check (scripts/check_floorplan.tcl) passed: die 2,789.4 x
1,860.5 um, utilization 45.3%, nine macros in their columns and orientations,
ten soft blockages, 275 pins on their sides, eight chains of 996, 996, 997,
996, 997, 996, 997 and 440 flops. signoff's design, bench and mutant checks
passed (mutants 28 of 30 and 19 of 20), and the early run passed lock aside
(N/A on a clone without the locked files), constrained, exceptions, sdc and
the tap rule.

Read again with the functional SDC alone (scan_enable and test_mode held at
0 by case analysis), the worst clk_core setup endpoint is an
ifft_carrier_data register, reached from ifft_carrier_ready through its load
enable, at +1.16 ns; clk_ring has +25 ns on the ring inputs, and the worst
hold is +0.06 ns on the ring output registers' reset pins. The flow's +1.043 ns
includes the paths from the free test inputs, which the flow times and
sign-off holds constant.
