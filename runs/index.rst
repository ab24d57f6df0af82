Runs
====

Release 1.3 (release-1.3.rst) makes each reset link catch another domain's reset of any length. Its
build signed off both revisions at 018fd12, with the release bars and the hand-off; the base's stages
come from calls at 3628d50 (from synthesis; its sign-off failed on one memory pin's slew) and 953a221
(the routed-base step's repair), kept by content.

Release 1.2 (release-1.2.rst) repairs the combiner's POWER_SHIFT and BIN_STEP and the reset crossings. Its
first build (d210352) failed sign-off on one data net; its second, one make call at 0f09a27, signed off
both revisions, with the release bars and the hand-off.

Release 1.1 (release-1.1.rst) cuts the power in the workload from 40.08 mW to 23.21 mW. Its RTL adds
clock gates to the register groups that the power census of release 1.0.1 (power-census.rst) found
mostly idle, and is proved equal to release 1.0.1's RTL. The release 1.0 RTL freeze (a6da388) held up to
release 1.0.1, which commit 0ab1058 builds. Release 1.1's figures come from one build in which
``make -j3 signoff`` ran twice, before and after the clock slew step was added.

Open (README, Status): the surviving mutant ``pick`` in peak_search, proved harmless by the project's
own proof; the cell Liberty revision that the flow uses (0.1.4) differs from sign-off's (0.1.3); the
hold ECO stops at its round limit.

One line a run that decided something. Timing is the slow corner with 5% OCV and 3% setup uncertainty;
hold is the fast corner. Area is the standard-cell area after repair, without the memories.

=====================  =====================  ==========  =========  ==========  ========  ==========  ============  =========================
Run                    Stage reached          WNS (ns)    TNS (ns)   Hold (ns)   Overflow  DRC         Area (um2)    Record
=====================  =====================  ==========  =========  ==========  ========  ==========  ============  =========================
size 32 / 24 taps      synthesis              not timed   not timed  not run     not run   not run     778,686 /     first-synthesis-size.rst
                                                                                                       726,502
placement 1, 32 taps   detailed placement     -1.192      -2.384     not run     0         not run     not recorded  placement-trial.rst
placement 2, 32 taps   detailed placement     +0.231      0          not run     0         not run     not recorded  placement-trial.rst
placement 3, 24 taps   detailed placement     +0.519      0          not run     0         not run     886,897       placement-trial.rst
                       (global route:         (-0.035)    (-0.035)
                       parasitics)
scan 1, 24 taps        detailed placement     -8.563      -479.361   not run     0         not run     1,042,230     placement-scan.rst
scan 2, 24 taps        detailed placement     0.000       0          not run     0         not run     1,039,042     placement-scan.rst
                       (global route:         (-0.374)    (-1.916)
                       parasitics)
route 1, no scan       routed, GDS, sign-off  +0.489      0          -0.141      0         0 (extra    977,165        route-first.rst
(placement 3)          partly run                                                          rules not
                                                                                           finished)
clock stage, scan      clock trees            +0.101      0          +0.036      not run   not run     not recorded  clock-tree.rst
(flow of e2db883)
hold ECO trials        routed, ECO on the     +0.230      0          +0.009      0         not run     not recorded  hold-eco.rst
(scan rebuild)         extracted block                               (flow RC)
full sign-off          routed, ECO, GDS,      +0.298      0          -0.010      0         0           1,162,900     signoff-full.rst
(c1d3f5c)              full sign-off
closure, base          routed, 3-round hold   +0.346      0          +0.040      0         0           1,179,463     closure.rst
(15a90db to 75b4769)   ECO, GDS, full
                       sign-off
closure, report-pin    ECO on the routed      +0.201      0          +0.040      0         0           1,179,868     eco-report-pins.rst
ECO (same run)         base, GDS, full
                       sign-off
release 1.0, base      one make signoff from  +0.572      0          +0.062      0         0           1,119,608     release.rst
(1a5754c)              an empty build: GDS,
                       full sign-off, PASS
release 1.0, report-   ECO on the routed      +0.101      0          +0.062      0         0           1,120,007     release.rst
pin ECO (same run)     base, GDS, full
                       sign-off, PASS
release 1.0.1, base    one make signoff from  +0.572      0          +0.062      0         0           1,119,608     release-1.0.1.rst
(ec09728)              an empty build: GDS,
                       full sign-off, PASS,
                       --release PASS
release 1.0.1,         ECO with the sizing    +0.570      0          +0.062      0         0           1,120,162     release-1.0.1.rst
report-pin ECO (same   step, GDS, full
run)                   sign-off, PASS
release 1.1, base      make signoff, resumed  +0.322      0          +0.046      0         0           1,058,231     release-1.1.rst
(2415aee, 8c13c06)     after the clock slew
                       step: GDS, full
                       sign-off, PASS,
                       --release PASS
release 1.1, report-   ECO on the routed      +0.322      0          +0.046      0         0           1,059,025     release-1.1.rst
pin ECO (same build)   base, GDS, full
                       sign-off, PASS,
                       --release PASS
release 1.2, base      make signoff, resumed  -0.166      -0.317     +0.047      0         0           1,062,003     release-1.2.rst
(91888fe, d210352)     after the clock trim:
                       GDS, sign-off FAIL
                       (slack, electrical)
release 1.2, base      one make signoff from  +0.516      0          +0.037      0         0           1,061,400     release-1.2.rst
and report-pin ECO     an empty build: both   (ECO
(0f09a27)              PASS, --release PASS   +0.492)
release 1.3, base      one make signoff from  +0.542      0          +0.057      0         0           1,070,899     release-1.3.rst
(3628d50)              an empty build: GDS,
                       sign-off FAIL
                       (electrical, one pin)
release 1.3, base      same call resumed      +0.542      0          +0.057      0         0           1,070,913     release-1.3.rst
(953a221)              from the routed-base
                       step: sign-off PASS
release 1.3, base      same folder, 018fd12:  +0.542      0          +0.057      0         0           1,070,913     release-1.3.rst
and report-pin ECO     ECO built; both        (ECO                                                     (ECO
(018fd12)              PASS, --release PASS,  +0.513)                                                  1,071,940)
                       hand-off PASS
=====================  =====================  ==========  =========  ==========  ========  ==========  ============  =========================
