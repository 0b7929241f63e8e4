r07: placement rebuilt by CI from commit dda3f56
================================================

`.ci/run` on a clean clone of commit dda3f56 with an empty HOME passed
(exit 0). It carries the macro edges of r06, the qualified ring_out_first and
the scan stitching that removes the tie and buffer behind each scan_out.

::

    worst slack max 1.161
    tns max 0.000
    worst slack min 0.089
    Design area 2307062 um2 45% utilization.
    largest slew at SRAM address and mask pins: 0.666 ns

signoff's design, bench and mutant checks passed, the early run passed
constrained, exceptions, sdc and the tap rule (lock is N/A on a clone without
the locked files), and the floorplan check passed at 45.3% with eight chains
of 996, 996, 997, 996, 997, 996, 997 and 440 flops.

The scan shift check (scripts/scan_shift_check.sh) on the netlist written
from this database passed: eight chains of the lengths above, 7,415 flops,
1,253 bits shifted through each with no mismatch. On r03's database it had
failed, because every scan_out was driven twice.
