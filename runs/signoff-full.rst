First full sign-off run
=======================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run on a clean clone with an empty build folder. It
started from commit df1a2bb and was brought to commit c1d3f5c before the hold ECO stage. The two commits
differ only in the hold ECO script, so every stage ran from the inputs of c1d3f5c, and the RTL is that of
the freeze (a6da388). The run took 2 h 36 min: synthesis to detailed placement 13 min, the clock stage
15 min, routing 54 min, the hold ECO with both extractions 23 min, finishing, GDS and views 7 min, the
sign-off command 38 min and the project's checks 6 min. ``runs/signoff.csv`` is the command's record
from this run.

While the command ran, a second ``make`` in the same build folder found that the ECO stage's stamp,
written when the run started, no longer matched the script brought in since, and started the stage
again. It was stopped before it wrote a database, but it had replaced
the stage's log and the extraction log of the routed block. The ECO figures below (425 delay cells, 787
nets routed again, 0 router violations, no antenna violation) were read from the log before that.

.. image:: signoff-full.png

The picture shows the routed block: the SRAM strips north and south, the band of logic between them, the
core clock trunk from its north pin, and the density-capped region at the east end.

Verdict
-------

::

    SIGNOFF FAIL reacq (not signed off): 26 passed; failed: antenna, electrical, record; open: slack;
    not applicable: frozen, rebuilt, levels, faults

Two of the three failures were of the pending list alone. The antenna check found no violation and the
record check wrote its figures, but each failed on a row of ``signoff/pending`` under which nothing
failed (``nothing fails under the pending row reacq:antenna: remove the row``). Both rows are gone. The
third, electrical, is the capacitance on seven SRAM read-data pins, now listed. The verdict with the
pending list as it now stands was not run.

=====================  ========================================================================
Check                  Result
=====================  ========================================================================
bench, gatesim         16 of 16 and 22 of 22 items; spare 16.38%, 0 overruns
coverage               lines 97.69%, branches 96.40%
mutants                28 of 30 (93%), control 19 of 20 (95%)
rtl, equiv             9,720 of 9,747 register next states, 101 of 101 outputs, 0 differences in
                       64 random runs of 20,000 cycles
slack                  setup +0.298 ns (func, slow); hold -0.010 ns (fast, both modes, 2 endpoints)
clocks                 22 of 22; mean arrival 2.733 ns core, 2.715 ns sample, 2.752 ns fabric
                       (slow), skew 0.463 ns, clock-pin slew 71.5 ps
electrical             13 of 19: capacitance on 7 SRAM read-data pins, worst 85.64 fF of 64
routing                0 violations, 0 opens, 0 shorts, 3,506,722 um of wire
antenna                no violation
drc, lvs               0 markers (590 rules of the main and back-end decks), LVS clean
ir, power              0.066% VDD, 0.104% VSS; 40.36 mW in the workload at typical
=====================  ========================================================================

Project checks after the command: the clock check passes on all three trees, the scan shift simulation
passes on all eight chains, the four-state check passes, and the port check fails on ``rpt_ready``.

Timing
------

Worst setup paths, func mode, slow corner::

    0.298  u_record_ram0.u_macro -> record0_read_data[59]
    0.354  u_record_ram0.u_macro -> record0_read_data[61]
    0.384  rpt_ready (input) -> rpt_data[17]
    0.385  u_record_ram0.u_macro -> record0_read_data[63]

Worst hold paths, fast corner::

    -0.010  u_combiner.power_new[16] -> u_record_ram0.u_macro A_DIN[16]
    -0.007  u_combiner.power_new[11] -> u_record_ram0.u_macro A_DIN[11]
     0.003  u_combiner.read_address[8] -> u_record_ram0.u_macro
     0.004  u_combiner.power_new[2] -> u_record_ram0.u_macro

The routed block read -0.183 ns of hold with the flow's extraction before the hold ECO and -0.014 ns
after it, with 425 delay cells and 787 nets routed again (runs/hold-eco.rst). The sign-off's own
extraction gives -0.010 ns.

Clock trees, from ``make clock-check`` on the final database with its slow-corner SPEF:

==========  ====================  =====================  ==========
Clock       Mean insertion (ns)   Spread (ns)            Skew (ns)
==========  ====================  =====================  ==========
core_clk    2.639                 2.390 to 2.896         0.506
sample_clk  2.652                 2.646 to 2.668         0.023
fabric_clk  2.723                 2.711 to 2.733         0.022
==========  ====================  =====================  ==========

The tree builder balanced the register tree against the tree of clock gates and SRAMs with five
``sg13g2_buf_8`` stages at its root (``delaybuf_49`` to ``delaybuf_53``, about 0.55 ns), and the clock
stage read 2.856 ns before routing. Extraction brought it within the limits, with 0.21 ns to spare.

Congestion
----------

Global routing ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          224988        134416           59.74%             0 /  0 /  0
    Metal3          415476        202832           48.82%             0 /  0 /  0
    Metal4          549775         94694           17.22%             0 /  0 /  0
    Metal5          701593         46709            6.66%             0 /  0 /  0
    Total          1891832        478651           25.30%             0 /  0 /  0

Detailed routing reached 0 violations in 18 min 44 s. The first antenna check found 51 nets, which two
rounds of repair cleared.

Area
----

The flow's synthesis gives 55,937 cells with 854,836 um2 of standard cells after its buffers are
removed, and 998,433 um2 of SRAM. The 4:1 outline at 52% gives a die of 3,832 x 958 um (52.08%). After
scan, the trees, repair and the hold ECO, 66,470 cells are placed with 1,162,900 um2 of cells, 60.7% of
the core with the macros.

Misses and their causes
-----------------------

* **SRAM read-data capacitance.** u_record_ram1's A_DOUT[10] drives a single mux2 input of its read-data
  register, placed 70 um into the band, with 85.64 fF at the slow corner against the macro's 64 fF. The
  repair stages did not buffer these pins. The register should be kept at the pin, or a buffer placed
  there.
* **Hold at u_record_ram0.** Two data pins remain 0.010 and 0.007 ns short at the fast corner after the
  ECO, which judged them by the flow's extraction at -0.014 ns and above its 0.02 ns threshold.
* **Report port at 55%.** The port check fails on ``rpt_ready`` by -0.812 ns against the ECO's 55%
  budget, where placement had +0.468 ns. The routing stage's hold repair put an ``sg13g2_dlygate4sd3_1``
  (0.62 ns at the slow corner) right behind the pin, because the input's minimum delay is 0, and the
  load enables are driven through three ``sg13g2_buf_1``. At the base's 40% budget the path passes
  (+0.384 ns).

Not run: the kit's extra DRC rules, which the configuration leaves out, and the views' own timing
against a top level.
