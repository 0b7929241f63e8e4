r02: first placement at MAC_UNITS = 2
=====================================

The full design from commit 6a6f569 went through synthesis, floorplan, power
grid, scan replacement, global placement with scan stitching, repair at the
slow and fast corners, and detailed placement (`make place MAC_UNITS=2
THREADS=6`, about 20 minutes).

The floorplan script sized the die from the synthesized cell area
(441,117 um2) times 1.3 plus the macros (1,716,413 um2), giving a die of
2,789.44 x 1,860.48 um and a core of 2,769.2 x 1,838.7 um, within 1 um of the
specification's 2,770 x 1,845 um. The placed design reads 45% utilization
(report_design_area: 2,302,466 um2 of cells, taps and macros).

Repair found 1,426 slew and 303 capacitance violations after the first
placement pass and inserted 2,157 buffers, then 987 more in the second pass.
The tool's closing lines:

::

    worst slack max 0.715
    tns max 0.000
    worst slack min 0.065
    Design area 2302466 um^2 45% utilization.

The worst setup path is the recovery check from the core reset synchronizer
to the notch list registers, through the reset buffer tree. The worst
data paths are the IFFT carrier ready into the output registers' load enables
(1.12 ns of slack: 8.1 ns outside, about 1.9 ns inside, 0.98 ns setup of the
scan flop with enable) and the ring's input ports.

Two pins of coef_bank2's din0 sit exactly at their 0.75 ns slew limit
(slack -0.00), which repair after the clock tree must clear. The slew at the
SRAM address and mask pins reaches 0.733 ns, against the kit's 0.04 ns limit
that no cell meets (listed under timing.macro_pin).

`signoff run --early` on this database passed lock, constrained, exceptions,
sdc and the tap rule (SIGNOFF PARTIAL, 42,972 timed endpoints, 16
exceptions).

Not run: clock tree, routing, and every check that needs them.
