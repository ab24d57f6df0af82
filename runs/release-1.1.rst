Release run 1.1: power recovery on both revisions
=================================================

Release 1.1 cuts the block's power in the workload from 40.08 mW to 23.21 mW at the typical corner,
with the same function and the same outline, macro places, pins, power grid and scan chains. Two changes
give the saving. The clock stage puts every leaf of the clock trees on the smallest buffer that holds
0.2 ns of slew at the slow corner, where release 1.0.1 had ``sg13g2_buf_8`` on every leaf. The RTL puts 52
more clock gates in front of 54 register groups that the power census (run record "Power census of
release 1.0.1") showed at 16 bits or more, free-running, with their enables high in under half of the
workload's cycles. The trees are also balanced and padded on the slow corner's wire capacitance, as
sign-off extracts it, so that each clock's arrival lies within 2.65 to 2.75 ns.

.. image:: release-1.1.png

How the run went
----------------

The run was ``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit 2415aee with
an empty build folder, on a machine of 15 cores. It built the base from synthesis (11:23) through the
clock stage (11:44), routing (12:14) and the three rounds of the hold ECO (13:07) to GDS and views. The
base's sign-off then failed one check, ``FAIL clocks 20 of 22 items passed``: 38 register clock pins had
151 to 210 ps of slew at the typical corner, against the command's bound of 150 ps. They hung on seven
leaf buffers (``sg13g2_buf_2``) whose sinks lie up to 660 um apart, in the gated branches of
``replica_gen``, ``combiner`` and ``peak_search``. The clock stage had sized those leaves on placement
estimates. The run was stopped there.

The fix is a scripted step on the routed base, ``flow/clock_slew_eco.tcl``, between the hold ECO and
finishing. It reads the hold ECO's extraction, sizes every clock leaf whose slowest load sees more than
0.2 ns / 1.12 (0.179 ns) at the slow corner one size up, lets detailed placement move the neighbours, and
routes the touched nets again. A first version held every other cell in place, and detailed routing then
kept five violations for thirty rounds; that call (13:40 to 14:19, at commit d326457) was stopped in
the step. With the neighbours free, the router reached none in four rounds. The step sized
62 leaves from ``buf_2`` to ``buf_4``, 61 on the core tree (26 of them in gated branches) and one on
the sample tree, and routed 161 nets again. The worst of them read 0.32 ns at the slow corner on the
routed wires (``u_combiner.entry_clk``), where the clock stage had estimated 0.2 ns at most.

The make call then ran again in the same checkout and build folder, at commit 8c13c06, whose files differ
from 2415aee's only in that step, ``flow/finish.tcl`` and the make rules of the final stage. Make compares
each stage's inputs by content, so it kept synthesis, placement, the clock stage, routing and the hold
ECO, and ran the base from the slew step on, the report-pin ECO, both sign-offs, the kit's extra DRC
rules and every project check, from 14:19 to 15:52. The combiner proof's list of known points gained
one squarer bit (commit 3e76a15) while this call went on, before that proof ran. Release 1.1 therefore
comes from one build whose stages each ran once on the committed files, but not from a single make call
on an empty folder.

Verdicts
--------

In the build::

    SIGNOFF PASS reacq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    SIGNOFF PASS reacq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The power goal is among the goals (``goals 5 of 5 items passed`` on the base), and ``signoff/pending`` was
empty throughout. The release bars, on the same build once each recorded sign-off had ended, with their
own ``--out`` folders::

    SIGNOFF PASS reacq: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    SIGNOFF PASS reacq_eco: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules (``signoff/reacq_extra_drc.toml`` and ``signoff/reacq_eco_extra_drc.toml``,
``--only drc``)::

    PASS  drc          3 of 3 items passed, 3396 s      (base; note: density was not checked)

::

    PASS  drc          3 of 3 items passed, 3037 s      (ECO; note: density was not checked)

Each ends ``SIGNOFF PARTIAL ... (not signed off): 1 passed``, since those configurations run ``drc``
alone. ``make`` ended at 15:52 with status 2, because the project's clock check failed on the fabric
clock on both revisions (below); every other project check in the run passed.

Before and after
----------------

Release 1.0.1 is its release run (run record "Release run 1.0.1"), release 1.1 this run. Power is
sign-off's ``power_mw`` from the same workload and activity window, split as the power census splits it.

=======================================  ==========================  ==========================
Figure                                   Release 1.0.1               Release 1.1
=======================================  ==========================  ==========================
Power in the workload, typical           40.08 mW                    23.21 mW
Clock network (tree cells and nets)      14.85 mW                    7.53 mW
Sequential                               21.59 mW                    12.04 mW
Combinational                            3.47 mW                     3.46 mW
SRAMs                                    0.17 mW                     0.17 mW
Clock gates of the RTL                   35                          87
Tree cells, three trees                  3,028 buf_8, 57 buf_4,      989 buf_8, 182 buf_4,
                                         15 delay cells              2,392 buf_2, 14 delay cells
Core tree wire, routed                   494 mm                      540 mm
Core arrival, slow (sign-off)            2.775 ns                    2.674 ns
Sample arrival, slow (sign-off)          2.822 ns                    2.742 ns
Fabric arrival, slow (sign-off)          2.787 ns                    2.778 ns
Core skew, slow (clock check)            0.461 ns                    0.530 ns
Worst clock-pin slew, typical            86 ps                       121 ps
Setup, func, slow                        +0.572 ns                   +0.322 ns
Hold, fast                               +0.062 ns                   +0.046 ns
Clock-gate enables, setup / hold         +1.781 / +0.393 ns          +1.060 / +0.217 ns
Placed cells                             59,877                      56,146
Logic cells                              44,606                      41,448
Standard-cell area                       1,119,608 um2               1,058,231 um2
Wire length                              3,625,667 um                3,507,643 um
Hold ECO delay cells (three rounds)      436, 325, 138               461, 396, 232
Static IR drop, worst rail               0.088%                      0.127%
=======================================  ==========================  ==========================

Clock trees
-----------

The clock stage (``flow/cts.tcl``) builds the trees with the tree builder as before, on clock wires of
0.65 mohm/um and 0.145 fF/um times 1.12. It then puts every leaf, a buffer that drives only registers,
SRAM pins or clock gates, on ``sg13g2_buf_2`` and sizes it up while a load sees more than 0.2 ns at the
slow corner. The levels above keep ``buf_8``: sized by the same rule, the core tree's mean arrival rose
to 3.85 ns on release 1.0.1's placement, beyond what a pad can take back. The trunk runs in stages 300 um
apart, which took 0.3 ns off the natural insertion. The core tree's pad now goes on the port's own net:
the script had named the trunk's end there, a path that release 1.0.1, which needed no core pad, never
took. Its last pad takes the buffer size nearest 2.7 ns.

The trees were judged on the clock stage's database before routing (``build/flow/clock_power.log`` and
the clock check on ``cts.odb``):

==============  ===========================  ==============================  =========================
Clock           Mean arrival, slow (check)   Skew, slow (check)              Pads at the root
==============  ===========================  ==============================  =========================
``core_clk``    2.712 ns                     0.524 ns                        one, on ``buf_2``
``sample_clk``  2.736 ns                     0.071 ns                        seven, the last on ``buf_4``
``fabric_clk``  2.726 ns                     0.069 ns                        seven, the last on ``buf_4``
==============  ===========================  ==============================  =========================

The three trees held 2,392 ``buf_2``, 182 ``buf_4``, 989 ``buf_8``, 14 ``dlygate4sd3_1`` and 87 gates
there. Their clock network drew 7.888 mW at the typical corner on placement parasitics, with each gate's
activity from the workload (``flow/enable_census.py --gate-activity``). The same estimate on release
1.0.1's placement and trees gave 15.30 mW, and 10.92 mW with the leaf sizing alone, before any gate was
added.

After routing and the hold ECO, sign-off found 38 clock pins over its typical slew bound (see "How the
run went"), and the clock slew step sized 62 leaves up. The routed arrivals then moved by -0.04, +0.01
and +0.05 ns from the clock stage's figures:

==============  ===================  ===================  ===================  ==================
Clock           Slow, sign-off       Typical, sign-off    Fast, sign-off       Skew, slow (check)
==============  ===================  ===================  ===================  ==================
``core_clk``    2.674 ns             1.655 ns             1.085 ns             0.530 ns
``sample_clk``  2.742 ns             1.680 ns             1.098 ns             0.094 ns
``fabric_clk``  2.778 ns             1.730 ns             1.162 ns             0.076 ns
==============  ===================  ===================  ===================  ==================

The core and sample clocks lie within 2.65 to 2.75 ns. **The fabric clock lies 0.028 ns above it**, and
the project's clock check fails on it in the run::

    FAIL insertion delay 2.778 ns mean, 2.749 to 2.825 ns over the sinks, limits 2.650 to 2.750 ns

Its tree was padded to 2.704 ns at the clock stage (2.726 ns by the check there), and routing added
0.05 ns, as it added 0.09 ns to the same tree in release 1.0.1. A smaller last pad would have taken it
back; that needs the base rebuilt from the clock stage, which this release did not do. The check's bad
input, a core clock source 0.1 ns late, fails as it must::

    FAIL insertion delay 2.774 ns mean, 2.477 to 3.007 ns over the sinks, limits 2.650 to 2.750 ns

Every clock net has at most eight loads, and sign-off's electrical check passes on all of them, gate
outputs included. Its clock check reads the worst clock-pin slew at the typical corner as 120.69 ps
(``u_combiner.epoch[0]``), against 150 ps.

Clock gating
------------

The RTL gates 54 register groups of 2,244 flip-flops with 52 new gates, as the plan's section "Clock
gating" lists them, from the census's table. ``make gating-equiv`` proves the gated RTL equal to release
1.0.1's with each gate as a load enable (10,441 points, 40 s), and its bad input, a gate without its
synchronous clear, is found different on exactly those 8 bits. The command's coverage and mutants ran
on the new RTL in the run: 98.32% of lines, 96.62% of branches, 29 of 30 mutants and 20 of 20 control
mutants caught, the survivor being ``u_peak_search.pick`` as before.

The gates' enables are timed at each gate's own clock arrival. Sign-off's worst slack at a gate's
enable pin, read from its per-endpoint timing tables: setup +1.060 ns at the slow corner
(``cfg_enable`` to ``u_sequencer.u_pass_gate``), hold +0.217 ns at the fast corner
(``u_bank_ram0.read_pending`` to ``u_bank_ram0.u_read_gate``), in both modes.

Worst paths
-----------

Setup, func, slow corner: +0.322 ns from ``cfg_enable`` to ``epoch_end``, where release 1.0.1's worst was
an SRAM read path at +0.572 ns; the next are ``u_sequencer.position`` to the carrier phase and to the
preload register at +0.572 and +0.584 ns. Hold, fast corner: +0.046 ns into the scan data pin of
``u_combiner.bank_q[7]`` from a correlator accumulator, in both modes. The stream ports at 55% (port
check): report inputs +0.166 ns (``rpt_ready`` to ``rpt_data[3]``), aiding inputs +1.459 ns.

Power by group
--------------

``make power-census`` on this build (``build/checks/census``), as sign-off computes ``power_mw``, against
run record "Power census of release 1.0.1". Its last line::

    POWER CENSUS PASS: 23.205 mW, sign-off's power_mw 23.205 mW

===========================================  ======================  ======================
Group                                        Release 1.0.1 (mW)      Release 1.1 (mW)
===========================================  ======================  ======================
Clock-tree cells, internal and leakage       7.504                   3.135
Clock nets of levels 1 and below, switching  7.347                   4.398
Registers, free-running                      21.284 (4,482 flops)    11.112 (2,247 flops)
Registers, behind a gate                     0.304 (5,148 flops)     0.927 (7,384 flops)
Combinational logic                          3.472                   3.462
SRAMs                                        0.171                   0.171
Total                                        40.082                  23.205
===========================================  ======================  ======================

The core tree holds 3,572 cells: 967 ``buf_8``, 231 ``buf_4``, 2,280 ``buf_2``, 11 delay cells and 83
gates, against 2,977 ``buf_8``, 50 ``buf_4``, 10 delay cells and 35 gates. Its free-running cells draw
7.330 mW with their nets (14.521 mW before). The 1,784 leaves average 6.5 free-running loads, and 1,447
of them stand behind gates. The tree builder spreads the gated branches of sparse groups over many small
leaves: 2,902 of the core tree's cells stand behind gates and draw 0.064 mW together, so their number,
well above the plan's estimate of about 1,400, costs area and little power. The 52 new gates are open
in at most 10.5% of their clock's cycles (the AHB read and write data), most of them in under 0.2%.

Report-pin ECO
--------------

The ECO ran on the new base as before. Its disturbance bound is 1,684 instances, 3% of the new base's
56,154, which ``eco/eco_limits.py`` wrote into ``signoff/reacq_eco.limits.toml`` before the ECO's
sign-off. The disturbance script counts 177 (0.32%): 18 antenna diodes added, 140 cells resized and 19
moved. Sign-off's goals count 258 (0 added, 140 resized, 118 moved), since they leave out the diodes and
count a cell that was resized and moved under both. The clock trees are identical to the base's on all
three clocks (3,572, 30 and 62 tree cells), the SRAMs and outline are unchanged, and ``[frozen]`` logic
saw no change. Power 23.22 mW, setup +0.322 ns, hold +0.046 ns. At 55% (port check): report inputs
+0.404 ns (``rpt_ready`` to ``rpt_data[9]``), report outputs +1.590 ns, aiding inputs +1.460 ns.

Other checks
------------

All in the build, on both revisions unless named:

- scan: eight chains of 6 x 1,564 or 1,565 (core), 174 (fabric) and 43 (sample) cells, shift simulation
  ``SCAN PASS`` on all eight;
- floorplan: the outline at 3,832 x 958 um, the densest 500 um stretch of the band at 54.9% (from
  720 um), every other item as before;
- four-state check on the RTL: ``XCHECK PASS``;
- combiner proofs: 27 proved, 0 undecided and 0 different on each revision, in 37 and 38 s;
- SRAM read-data loads: at most 11.88 fF of 64 fF;
- hold correlation: 87 endpoints, sign-off reads at most 0.027 ns below the flow.
- combiner proof's bad inputs (``make combiner-proof-bad``): status 0, a flipped gate found different and
  a 2 s limit found undecided;
- hand-off: ``make handoff`` on this build (with ``-o`` on the four finished GDS and LEF files) wrote
  both revisions' views and plain SDC, and its check read each set in a plain ``sta`` session:
  ``PLAIN STA PASS: 12 of 12 sets``, at most 0.04 ps from sign-off's worst slack.

Open and not checked
--------------------

- The fabric clock's arrival at the slow corner, 2.778 ns, lies 0.028 ns above the 2.65 to 2.75 ns
  window, and the project's clock check fails on it on both revisions. Sign-off has no bound on the
  arrival and passes. Moving the tree's last pad needs the base rebuilt from the clock stage.
- Release 1.1's figures come from one build in which the make call ran twice, before and after the
  clock slew step. A single call on an empty folder at the final commit was not run.
- The tree builder's gated branches hold far more buffers than the plan estimated (2,902 core tree cells
  behind gates); they were not rebuilt, since they draw 0.064 mW.
- The clock stage's power figure uses each gate's workload activity and the tool's defaults elsewhere,
  so only its clock-network line stands for the workload; the comparison on release 1.0.1's placement
  (15.30 and 10.92 mW) used that release's sign-off activity file and was not part of this build.
- The gating proof covers functional mode (``test_mode`` at 0).
- ``make handoff-bad`` fails on one of its three cases. The wrong-arrival case moves the core clock's
  arrival 0.1 ns late on the maximum input delays, and the check compares only the worst slack of each
  mode and corner. In release 1.0.1 the worst setup path was a report-input path, so the case failed;
  in release 1.1 it is an internal path (+0.322 ns), the report inputs at 55% keep +0.404 ns, and the
  case's worst slack equals sign-off's. The other two cases (an unknown command, a misspelt port) fail
  as they must. The check stays as it is and the case stays in, as a miss, until the check compares the
  port paths as well.
- The kit's density rules were not checked on either GDS.
