Runs
====

Placed figures are from OpenROAD after detailed placement, with estimated
parasitics and ideal clocks, at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold),
with 5% derates and the SDC's uncertainty. Nothing has been routed yet, so
overflow and DRC counts are not available.

======  ==========  =========  ==============  ========  ========  ========  ========  ==========  ===========================
run     commit      MAC_UNITS  stage reached   WNS (ns)  TNS (ns)  hold WNS  overflow  DRC         area
======  ==========  =========  ==============  ========  ========  ========  ========  ==========  ===========================
r01     c2cd73c     2 to 6     synthesis       -         -         -         -         -           59,826 to 93,931 cells
r02     6a6f569     2          placement       +0.715    0.000     +0.065    not run   not run     45% of a 2,769 x 1,839 um
                                                                                                    core, 64,121 cells
r03     d862ae7     2          placement       +1.043    0.000     +0.065    not run   not run     45.3% of a 2,769 x 1,839 um
                                                                                                    core
======  ==========  =========  ==============  ========  ========  ========  ========  ==========  ===========================

Records: r01-unit-count.rst, r02-first-placement.rst, r03-ci-placement.rst.
