Runs
====

Placed figures are from OpenROAD after detailed placement, with estimated
parasitics and ideal clocks, at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold),
with 5% derates and the SDC's uncertainty. r04 and r05 ran the clock tree and
routing scripts on r02's placement before those scripts were committed.

======  ==========  =========  ==============  ========  ========  ========  ========  ==========  ===========================
run     commit      MAC_UNITS  stage reached   WNS (ns)  TNS (ns)  hold WNS  overflow  DRC         area
======  ==========  =========  ==============  ========  ========  ========  ========  ==========  ===========================
r01     c2cd73c     2 to 6     synthesis       -         -         -         -         -           59,826 to 93,931 cells
r02     6a6f569     2          placement       +0.715    0.000     +0.065    not run   not run     45% of a 2,769 x 1,839 um
                                                                                                    core, 64,121 cells
r03     d862ae7     2          placement       +1.043    0.000     +0.065    not run   not run     45.3% of a 2,769 x 1,839 um
                                                                                                    core
r04     6a6f569     2          clock tree      -0.375    -52.277   +0.046    -         -           46%, 2,333,580 um2
r05     6a6f569     2          global route    -         -         -         92        not run     stopped (GRT-0116)
r06     02a6577     2          clock tree      +0.779    0.000     +0.049    -         -           placed 45%
r06     02a6577     2          global route    -         -         -         102       not run     stopped (GRT-0116)
r07     dda3f56     2          placement       +1.161    0.000     +0.089    not run   not run     45.3%
r06b    3883c1f     2          global route    -         -         -         97        not run     r06's tree, lower layer
                                                                                                    adjustments (in r06's record)
r06c    3883c1f     2          global route    -         -         -         stopped   not run     region adjustments gave
                                                                                                    impossible capacities; no result
r08     42a0feb     2          global route    +0.044    0.000     +0.039    0         -           macros 0.2 um below the grid line;
                                                                                                    estimated parasitics
r08     42a0feb     2          detailed route  +0.245    0.000     +0.020    0         0           46%, typical RC; 0 antenna nets
r08     b398c2f     2          ECO round 2     +0.212    0.000     +0.034    0         0           max/min RC; 42 slew and 3
                                                                                                    capacitance misses
r08a    b398c2f     2          sign-off        +0.209    0.000     +0.034    0         0 (deck)    SIGNOFF FAIL: rtl, clocks,
                                                                                                    electrical, faults, record
r08     496bb68     2          ECO rounds 3-5  -         -         -         -         -           not kept: more slew misses,
                                                                                                    hold broken
r08b    6da137e     2          sign-off        +0.209    0.000     +0.034    0         0 (deck)    SIGNOFF OPEN: rtl, clocks,
                                                                                                    electrical in pending; 46.2%
r09     7fd2bdf     2          placement       +1.027    0.000     +0.063    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, 19 min; 45.3%, equal to
                                                                                                    r08's placement
r10     7a1a5cb     2          placement       +1.046    0.000     +0.082    not run   not run     45% outline, 44% placed; clock
                                                                                                    tree trials (in r10's record)
r11     d4c35f7     2          clock tree      +0.421    0.000     +0.051    -         -           registers 4.387-4.994 ns at ss,
                                                                                                    228 hold buffers
r11     d4c35f7     2          detailed route  +0.376    0.000     +0.049    0         0           typical RC; 9 antenna nets,
                                                                                                    9 slew and 1 capacitance misses
r11     bb47f08     2          ECO round 1     -         -         -         -         -           stopped: DRT-1231; logs of the
                                                                                                    tree and route overwritten
r12     c7cb240     2          clock tree      +0.355    0.000     +0.055    -         -           registers 4.482-4.828 ns at ss,
                                                                                                    100 hold buffers
r12     c7cb240     2          detailed route  +0.290    0.000     +0.033    0         0           typical RC; 6 antenna nets
r12     c7cb240     2          ECO round 1     +0.110    0.000     +0.042    0         424         DRT-1231, then a full reroute
                                                                                                    that stalled; failed run
r12s    c7cb240     2          sign-off        +0.103    0.000     +0.042    0         0 (deck)    r12's route without ECO;
                                                                                                    SIGNOFF FAIL: antenna,
                                                                                                    electrical, faults; 45.3%
r13     9d83dd9     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0); placed
                                                                                                    44.1%, equal to r11's placement
r14     f2a4a51     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0); 44.1%
r15     e41afac     2          global route    -         -         -         0         not run     trials on r12's tree: EST-0104,
                                                                                                    a crash in the router; stopped
                                                                                                    after the touch-up
r16     43fad84     2          global route    +0.081    0.000     +0.035    0         -           clean clone; leaves 4.497-4.769
                                                                                                    ns after the touch-up; 0 antenna
r16     43fad84     2          detailed route  +0.421    0.000     +0.008    0         0           typical RC; 0 antenna nets,
                                                                                                    0 slew misses
r16     df09913     2          ECO round 1     -         -         -         -         -           DRT-1231, then a whole reroute;
                                                                                                    stopped by hand, failed run
r16     1d6637f     2          ECO rounds 1-2  +0.116    0.000     +0.023    0         0           max/min RC; nothing to repair
r16     70e6622     2          sign-off        +0.115    0.000     +0.023    0         0 (deck)    SIGNOFF PASS, 29 checks; 45.4%;
                                                                                                    clock skew 0.377 ns at ss
r18     64802a0     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 21 min; 44.1%
r17     70e6622     2          sign-off        +0.115    0.000     +0.023    0         0 (deck)    make signoff in a fresh clone at
                                                                                                    one commit; SIGNOFF PASS, 29
                                                                                                    checks; equal to r16
r17     bc29139     2          release         +0.115    0.000     +0.023    0         0 (deck)    --release on r17's results:
                                                                                                    SIGNOFF PASS, 31 checks, nothing
                                                                                                    open; release 1.0
r19     e1ab29c     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 18 min; 44.1%
r20     07d2e7a     2 to 6     mutant proofs   -         -         -         -         -           idle proof by k-induction at
                                                                                                    2 to 6 units; lockstep 0
                                                                                                    differences; 175 s
r21     d2d859f     2          ECO route       -         -         -         -         -           DRT-1231 cause: wire cuts on
                                                                                                    pins at first-pass window edges
r22     07d2e7a     2          sign-off        +0.115    0.000     +0.023    0         0 (deck)    clean clone, release 1.0
                                                                                                    rebuilt: SIGNOFF PASS, 30
                                                                                                    checks, equal to r17
r22     b33dcc1     2          ECO             -3.087    -         +0.020    0         0           revision 0x02 in the clean clone:
                                                                                                    routed clean, extraction failed
                                                                                                    (248 slew misses); see record
r23     e4b6bd6     2          ECO route       -         -         -         0         4,736       revision 0x02 trials: 189 cells
                                                                                                    added, 151 removed; router
                                                                                                    converging slowly
r24     e4b6bd6     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,299 s
r22     70f3274     2          ECO             -2.475    -         +0.021    0         0           8th start: buffered copies;
                                                                                                    236 slew misses (copied read
                                                                                                    multiplexer)
r22     c87c225     2          ECO             -0.230    -0.230    +0.024    0         0           9th start: 34-cell patch on
                                                                                                    routed nets; bit 8 nor4+and2b
r22     910a690     2          ECO             -0.060    -0.060    +0.024    0         0           10th start: bit 8 as o41a at
                                                                                                    the mean of its inputs
r22     a88eb6e     2          ECO             -0.061    -0.061    +0.021    0         0           11th start: o41a beside the
                                                                                                    register, taps; 6 slew misses
r22     a88eb6e     2          ECO             -0.122    -0.122    +0.021    0         0           12th start: or4_4 into and2;
                                                                                                    or4 falls in 1.15 ns
r22     a88eb6e     2          ECO             +0.116    0.000     +0.021    0         0           revision 0x02, 13th start:
                                                                                                    extraction check passed; 36-gate
                                                                                                    patch, 55 added, 36 removed
r22     9659bc3     2          sign-off        +0.114    0.000     +0.022    0         0 (deck)    release 1.1: SIGNOFF PASS,
                                                                                                    30 checks
r22     faa2700     2          release         +0.114    0.000     +0.022    0         0 (deck)    --release of cluny_ntx_rev2 on
                                                                                                    r22's results: SIGNOFF PASS,
                                                                                                    32 checks; release 1.1
r25     9659bc3     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,658 s
                                                                                                    beside other runs
r26     76b7927     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,466 s
r27     921dc30     2          sign-off        +0.115    0.000     +0.023    0         0 (deck)    make signoff-all from an empty
                                                                                                    folder: release 1.0 SIGNOFF PASS,
                                                                                                    31 checks, figures as recorded
r28     07d2e7a     2          measurement     -         -         -         -         -           release 1.0's power by macro
                                                                                                    port, clock cell kind and unit;
                                                                                                    gated estimate 85.3 mW (16 ports)
r29     1237350     2          global route    +0.153    0.000     +0.037    0         not run     release 2.0 attempt 1, 18 gates:
                                                                                                    touch-up target 4.728 ns, stopped
                                                                                                    in detailed routing
r29     ad97b83     2          global route    +0.238    0.000     +0.045    0         not run     release 2.0 attempt 2: gate for
                                                                                                    the first branch buffer, target
                                                                                                    4.614 ns
r29     a3c11ad     2          sign-off        +0.110    0.000     +0.031    0         0 (deck)    release 2.0 attempt 2 after the
                                                                                                    slew round: SIGNOFF FAIL, 29
                                                                                                    passed; 83.1 mW; frozen, faults
r30     ad97b83     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,571 s
                                                                                                    beside other runs
r31     6095cb4     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,498 s
                                                                                                    beside the sign-off of r29
r32     07929f8     2          placement       +1.221    0.000     +0.082    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,359 s
r33     1416ea0     2          route           +1.273    0.000     +0.056    0         not run     release 1.2, first layout:
                                                                                                    ODB-0373 in antenna repair
                                                                                                    (placed figures)
r33     10b8c74     2          detailed route  +0.401    0.000     +0.077    0         330 (iter)  per-bank mask capture, read
                                                                                                    derate; die from the cell
                                                                                                    area, stopped (placed WNS
                                                                                                    with the read derate)
r33     243194e     2          route           +0.285    0.000     +0.021    0         0           release 1.2 on release 1.0's
                                                                                                    outline, extracted at route;
                                                                                                    placed +0.310 with the read
                                                                                                    derate; read budget +0.324;
                                                                                                    ECO round 1: DPL-0033
r33     51fa9b2     2          ECO             +0.287    0.000     +0.020    0         0           ECO restarted: 23 SCE pins
                                                                                                    0.01 to 0.03 ns over the
                                                                                                    slew limit, stopped
r33     de60271     2          ECO             +0.287    0.000     +0.020    0         0           ECO buffers the far SCE pins;
                                                                                                    stage check passed
r33     2a6c106     2          sign-off        +0.289    0.000     +0.020    0         0 (deck)    SIGNOFF PASS, 30 checks; 45.5%;
                                                                                                    read budget +0.323; flow at
                                                                                                    12 threads
r33     a07f9ab     2          release run     +0.289    0.000     +0.020    0         0 (deck)    SIGNOFF PASS with --release,
                                                                                                    31 checks, nothing open
r34     243194e     2          placement       +0.310    0.000     +0.056    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,745 s
                                                                                                    beside r33's layout
r35     a07f9ab     2          placement       +0.310    0.000     +0.056    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 2,038 s
                                                                                                    beside r33's release run
r36     ec45acb     2          placement       +0.310    0.000     +0.056    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,761 s
                                                                                                    alone on the machine
r37     a38aab2     2          placement       +0.310    0.000     +0.056    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,426 s
                                                                                                    alone on the machine
r38     cb6fb09     2          placement       +0.310    0.000     +0.056    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), about
                                                                                                    1,750 s alone; documents only
                                                                                                    after a38aab2
r39     f8adc82     2          placement       +0.310    0.000     +0.056    not run   not run     .ci/run on a clean clone, empty
                                                                                                    HOME, passed (rc 0), 1,875 s
                                                                                                    alone; documents only after
                                                                                                    90b1679
======  ==========  =========  ==============  ========  ========  ========  ========  ==========  ===========================

Records: r01-unit-count.rst, r02-first-placement.rst, r03-ci-placement.rst, r04-first-clock-tree.rst,
r05-global-route-overflow.rst, r06-clock-tree-and-route.rst,
r07-ci-placement.rst, r08-first-routed-layout.rst, r10-clock-tree-rebuild.rst,
r11-closure-on-the-45-percent-outline.rst, r15-route-stage-trials.rst,
r16-clean-run-with-route-touch-up.rst, r17-release-1.0.rst,
r20-surviving-mutant-proofs.rst, r21-drt-1231-cause.rst,
r22-release-1.1-clean-run.rst, r23-functional-eco-trials.rst,
r27-clean-rebuild-of-1.0-and-1.1.rst, r28-power-measurement.rst,
r29-low-power-implementation.rst, r33-release-1.2.rst (with its
sign-off excerpt r33-signoff-excerpt.txt).
