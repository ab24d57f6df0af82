Release run 1.0.1: the base and the report-pin ECO
===================================================

The run was one ``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` call on a clean clone of commit
ec09728 with an empty build folder, on a machine of 15 cores. Every file that the run reads is as at commit
10c582b: the two later commits change only the README, the documents, the run records and the CI script.
The run rebuilt the base from synthesis to GDS, built the report-pin ECO on the routed base, ran the
``signoff`` command on both configurations, ran the kit's extra DRC rules on both final GDS files by
configurations of their own, and ran every project script: clock, port (40% and 55%), scan, four-state,
floorplan, clock-tree identity, disturbance and the combiner proofs, then the SRAM load and hold
correlation reports. The RTL is that of the freeze (a6da388). Once each recorded sign-off had ended,
``signoff run --release`` ran on that configuration on the same build, and ``make handoff`` ran in the
same checkout once the ECO's sign-off had ended. These wrote only folders of their own
(``build/signoff/release``, ``build/signoff/eco_release``, ``build/handoff``), and no file that the run
reads was changed while it ran. ``make`` ended with status 0.

This record replaces that of an earlier run of commit 10c582b on a slower machine, which gave the same
verdicts and the same design figures (slacks, counts, loads, arrivals and tables) in slower times, but
ended before the extra DRC rules had finished on the ECO's GDS. This run's
``--record`` left ``runs/signoff.csv`` unchanged.

Stage times at 8 threads, from the files' times: synthesis to the end of the clock stage 21 min, routing
with shift-mode hold 26 min, the hold ECO with its extractions 32 min, finishing, GDS and views 4 min
(06:18 to 07:41). The base's sign-off command then took 24 min (07:38 to 08:02) while the report-pin ECO
was built in 27 min, with its two routing steps, and the ECO's sign-off command took 23 min after it
(08:08 to 08:31). The extra DRC rules took 3,227 s on the base's GDS and 3,218 s on the ECO's, each beside
the rest. The release bars ran from 08:14 (base, 22 min) and 08:39 (ECO, 23 min), and ``make handoff``
from 08:39 to 08:44, each on the same build while the run went on. ``make handoff`` was given ``-o`` for
the four finished files that it depends on (both GDS files and both LEF views), so that it evaluated no
stage of the run. The run ended at 09:01, 2 h 43 min after it started.

The base's layout is the picture of run record "Release run 1.0" (``release.png``): this run's picture of
the routed base is the same file byte for byte. The ECO's east end (the run's ``east.png``, scaled to two
thirds and 256 colours):

.. image:: release-1.0.1-east.png

Verdicts
--------

In the run::

    SIGNOFF PASS reacq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    SIGNOFF PASS reacq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars, on the same build::

    SIGNOFF PASS reacq: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    SIGNOFF PASS reacq_eco: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules (``signoff/reacq_extra_drc.toml`` and ``signoff/reacq_eco_extra_drc.toml``,
``--only drc``)::

    PASS  drc          3 of 3 items passed, 3227 s      (base; note: density was not checked)

::

    PASS  drc          3 of 3 items passed, 3218 s      (ECO; note: density was not checked)

Each ends ``SIGNOFF PARTIAL reacq_extra_drc (not signed off): 1 passed`` (likewise
``reacq_eco_extra_drc``), since these configurations run the ``drc`` check alone; the verdicts that sign
each revision off are those above.

``signoff/pending`` was empty throughout.

Changes since release 1.0
-------------------------

=========================  =====================================================================
Change                     What it gives
=========================  =====================================================================
ECO sizing step            Report-input paths below 0.45 ns at 55% get their weak gates one size
                           up after the pins move (``eco/report_sizing.tcl``).
Views' capacitance         Each view's SPEF carries sign-off's capacitance at its corner (1.12
                           slow, 1 typical, 0.88 fast), so the clock and port checks and the
                           hand-off read sign-off's parasitics (run record "Clock arrival
                           figures of release 1.0").
Plain hand-off SDC         One plain SDC per revision, mode and corner, checked in ``sta``.
Combiner proof             The 27 points that sign-off leaves to random cycles, proved in ABC.
Reset-release test         The bench's run ``reset_release`` checks accesses and events at each
                           phase of both resets' release, and catches mutant 16.
ECO limits                 The disturbance bound is 1,796 instances, 3% of the release base's
                           59,885; ``[frozen]`` also keeps ``logic``.
=========================  =====================================================================

Base
----

The base repeats release 1.0: the hold ECO added 436, 325 and 138 delay cells in its three rounds as
before, the picture of the routed base is release 1.0's byte for byte, and every sign-off figure of the
base equals that run's. (The earlier run of 10c582b compared its final DEF with release 1.0's and found
them equal line for line apart from the date; this run's DEF was not compared with either.) The base
figures and paths of run record "Release run 1.0" therefore stand, with these exceptions, which come from
the changes above:

=====================  ========================================================================
Check                  Base, this run
=====================  ========================================================================
bench                  12 runs, 17 items pass (``reset_release`` added); 16.38% spare, 0 overruns
coverage, mutants      98.33% of lines, 97.06% of branches; 96.7% of mutants (29 of 30), 100% of
                       control (20 of 20)
rtl                    101 of 101 outputs, 9,720 of 9,747 registers' next states, every clock and
                       reset, 1,916 of 1,916 macro inputs proved; 27 points rest on random cycles
slack                  setup +0.572 ns (func, slow); hold +0.062 ns (fast, both modes), as before
ir, power              0.0875% drop; 40.08 mW in the workload at typical, as before
=====================  ========================================================================

The one surviving mutant is ``u_peak_search.pick`` never reset (``rtl/peak_search.sv`` line 196). Mutant
16, which the command labels by the shared ``test_mode`` net of ``u_core_link_reset`` and which sits in
the core-domain synchroniser ``u_fabric_link_reset``, is now caught by ``reset_release``.

The clock and port checks now read the views' slow SPEF with sign-off's capacitance, so their figures
move from release 1.0's:

==============  ===========================  ===========================  ===========================
Clock           Clock stage: mean, skew      Extracted: mean, skew        Release 1.0, extracted
==============  ===========================  ===========================  ===========================
``core_clk``    2.683 ns, 0.388 ns           2.775 ns, 0.461 ns           2.678 ns, 0.433 ns
``sample_clk``  2.700 ns, 0.037 ns           2.823 ns, 0.025 ns           2.749 ns, 0.023 ns
``fabric_clk``  2.712 ns, 0.025 ns           2.786 ns, 0.034 ns           2.756 ns, 0.031 ns
==============  ===========================  ===========================  ===========================

The extracted figures equal sign-off's own (``clock_arrival_core_clk_func_slow_1p08V_125C_ns`` 2.7755,
sample 2.8225, fabric 2.7868 ns). The core clock's arrival lies 0.075 ns above 2.7 ns, since the tree was
built against nominal wires; run record "Clock arrival figures of release 1.0" gives the cause.

Port check on the final base, slow corner, on the same parasitics:

================  ====================  ====================
Group             40%                   55%
================  ====================  ====================
aiding inputs     +2.985 ns             +1.709 ns
aiding outputs    +3.589 ns             +2.312 ns
report inputs     +1.455 ns             +0.179 ns
report outputs    +3.764 ns             +2.487 ns
================  ====================  ====================

Release 1.0 read +0.341 ns for the report inputs at 55% on nominal wires. The floorplan check reads the
densest 500 um stretch at 56.7% from 560 um, as before, and every other item passes.

Report-pin ECO
--------------

The ECO's first step moved the 66 report pins and their port cells as in release 1.0, with the same lines
(``eco: 66 report pins on the east edge, 718.66 um down to 609.42 um``, 47 buffers sized up, 9 antenna
diodes). The new second step read that step's extraction and sized up the report-input paths::

    eco before sizing: report_inputs worst setup slack 0.152 ns at 55%
    eco sizing round 1: 30 paths below 0.45 ns, 39 cells sized up
    eco after sizing, before routing: report_inputs worst setup slack 0.586 ns at 55%
    eco: 39 cells sized up, 74 nets routed again

Routing the 74 nets again left two antenna violations, which one round of diodes and a detailed route
cleared, so the ECO added 11 diodes in all.

The same path under sign-off, slow corner, after the ECO::

    4.6805    7.5948 ^ input external delay
    0.1838    7.7786 ^ rpt_ready (in)                    73.0 fF
    0.2533    8.0319 ^ input25911/X (sg13g2_buf_8)      122.0 fF
    0.2263    8.2583 v _85809_/Y (sg13g2_nor2b_2)         47.4 fF, slew 0.151 ns
    0.5855    8.8437 ^ _85961_/Y (sg13g2_nor2_1)
    0.4211    9.2648 ^ place23135/X (sg13g2_buf_1)
    0.3494    9.6142 ^ place23133/X (sg13g2_buf_1)
    0.1298    9.7440 v _86132_/Y (sg13g2_nor2_1)
    0.2254    9.9694 ^ _86135_/Y (sg13g2_o21ai_1)
             10.5402   data required time
              0.5700   slack (MET)

The path now runs through another branch of the same load-enable logic, whose cells were above 0.45 ns
when the step sized and were left alone.

=========================  ===========================  ===========================
Figure                     Release 1.0 ECO              This run's ECO
=========================  ===========================  ===========================
Setup, slow, 55%           +0.101 ns (``rpt_data[8]``)  +0.570 ns (``rpt_data[8]``)
Port check, report in      +0.055 ns (nominal wires)    +0.336 ns (sign-off's wires)
Hold, fast                 +0.062 ns                    +0.062 ns
Placed cells, cell area    59,886; 1,120,007 um2        59,888; 1,120,162 um2
Wire length                3,661,968 um                 3,662,034 um
Disturbance, script        75 (0.13%)                   116 (0.19%)
Disturbance, goals         113 (0 + 47 + 66)            168 (0 + 86 + 82)
Power, typical             40.09 mW                     40.09 mW
=========================  ===========================  ===========================

- Sign-off ``[frozen]``: clock_tree, ports, pins, outline and logic report 0 changes (66 pin changes are
  allowed by ``except``). The clock-tree identity script finds all three trees identical (3,072, 20 and
  43 tree cells), and sign-off's core arrival on the ECO is the base's to within 0.1 ps.
- Disturbance: the script counts each instance once, 116 of 59,885 (0.19%): 11 antenna diodes added, 86
  resized (the 47 port buffers and the 39 sized logic cells) and 19 tie cells moved. Sign-off's goals
  count 0 added, 86 resized and 82 moved (168). They leave out the antenna diodes, and count a cell that
  was both resized and moved under both, that is the 47 port buffers and the 16 sized cells that
  legalisation moved, with the 19 ties. Either count is far below 3% (1,796).
- Port check at 55%, slow corner: aiding inputs +1.705 ns, aiding outputs +2.316 ns, report inputs
  +0.336 ns, report outputs +1.889 ns; at 40% the worst is +1.612 ns.
- Scan shift passes on all eight chains, the floorplan check passes with 252 pins in place and the
  densest stretch at 56.7%, no flop was added and none of the 16 spare gates was used.

Report-input margin of the ECO
------------------------------

In release 1.0 the ECO's worst setup path at 55% was ``rpt_ready`` to ``rpt_data[8]``, at +0.101 ns
under sign-off. The closure run's ECO had +0.290 ns on the same kind of path. Two things took the
difference. The base itself came out slower on these paths: the port check at 55% read +0.341 ns on the
release 1.0 base against +0.503 ns on the closure base, after tie sharing had moved the placement. The
pin move then took the rest, since the east-edge pin sits 820 um from the report port's logic, which the
base had placed and sized for pins beside it. Sign-off's path of release 1.0, slow corner::

    4.6805    7.5948 v input external delay
    0.1639    7.7587 v rpt_ready (in)                    72.7 fF, from the east edge
    0.2390    7.9977 v input25911/X (sg13g2_buf_8)      119.0 fF, halfway to the logic
    0.5468    8.5445 ^ _85809_/Y (sg13g2_nor2b_1)         44.4 fF, slew 0.581 ns
    0.4876    9.0320 v _85968_/Y (sg13g2_a21oi_1)
    0.3863    9.4183 ^ _85973_/Y (sg13g2_inv_1)
    0.3268    9.7451 ^ place22821/X (sg13g2_buf_2)
    0.3537   10.0989 ^ place22820/X (sg13g2_buf_1)
    0.1958   10.2947 v _86134_/Y (sg13g2_nand2_1)
    0.1436   10.4383 ^ _86135_/Y (sg13g2_o21ai_1)
             10.5400   data required time
              0.1009   slack (MET)

The buffer's place and size were not the cause: the port and the buffer take 0.40 ns together, while the
cells behind them take 2.44 ns, 1.77 ns of it in four drive-1 cells with slews up to 0.58 ns. The ECO now has a second step (``eco/report_sizing.tcl``). After
the pins and port buffers move and the block is routed and extracted again, every report-input path below
0.45 ns at 55% gets its drive-1 and drive-2 logic cells one size up, round by round, against that
extraction. Only the sized cells move, and only their nets are routed again. This stays within the ECO's
rules: the trees, SRAMs, outline and flops are untouched, and a resized cell counts as disturbed.

Reports and proofs
------------------

SRAM read-data load, worst pin per revision at the slow corner from ``flow/sram_loads.tcl`` on sign-off's
parasitics: 13.40 fF on the base and 13.47 fF on the ECO (``u_record_ram2`` A_DOUT[5]), against the
macros' 64 fF. Hold correlation: over 85 endpoints sign-off reads at most 0.016 ns below the flow.

The combiner proof took the 27 points that each sign-off's rtl check left to random cycles, which were
the same 27 on both revisions, and proved them on the netlist that the check exported::

    combiner proof: 27 proved, 0 undecided, 0 different of 27 points in 32 s     (base)
    combiner proof: 27 proved, 0 undecided, 0 different of 27 points in 33 s     (ECO)

Hand-off
--------

``make handoff`` wrote the plain SDC of each revision, mode and corner and read every set in ``sta``
against the cell Liberty that sign-off uses::

    Worst slack in ns, hand-off (plain sta) / sign-off / difference in ps; limit 10 ps
    cell libraries: /opt/orfs/flow/platforms/ihp-sg13g2/lib

    revision   mode   corner      setup  sign-off       ps        hold  sign-off       ps   verdict
    reacq      func   slow       0.5720    0.5720    +0.00      0.2045    0.2045    +0.00   PASS
    reacq      func   typ        2.9648    2.9649    -0.04      0.1167    0.1167    +0.00   PASS
    reacq      func   fast       3.6697    3.6697    -0.01      0.0621    0.0621    +0.00   PASS
    reacq      shift  slow      16.6280   16.6281    -0.04      0.2045    0.2045    +0.00   PASS
    reacq      shift  typ       19.4573   19.4573    -0.02      0.1167    0.1167    +0.00   PASS
    reacq      shift  fast      21.0404   21.0403    +0.00      0.0621    0.0621    +0.00   PASS
    reacq_eco  func   slow       0.5700    0.5700    +0.03      0.2045    0.2045    +0.00   PASS
    reacq_eco  func   typ        1.7570    1.7570    +0.02      0.1167    0.1167    +0.00   PASS
    reacq_eco  func   fast       2.4347    2.4347    +0.02      0.0621    0.0621    +0.00   PASS
    reacq_eco  shift  slow      16.6280   16.6281    -0.04      0.2045    0.2045    +0.00   PASS
    reacq_eco  shift  typ       19.4573   19.4573    -0.02      0.1167    0.1167    +0.00   PASS
    reacq_eco  shift  fast      21.0404   21.0403    +0.00      0.0621    0.0621    +0.00   PASS

    PLAIN STA PASS: 12 of 12 sets

After the run, the generator's header was changed to name the sign-off command's SDC library without its
install path and to give the commit and time at which each file is written (commit 11622de). ``make
handoff`` then ran again on the same build in that checkout, 09:05 to 09:10, with ``-o`` as before, and
gave the table above line for line; no hand-off file names a path of this machine. ``make handoff-bad``
ran after it, to 09:11, with status 0.

The plain-``sta`` check was seen to fail on each of its bad inputs (``make handoff-bad``, status 0) on
this run's build, after the run: a misspelt port (``PLAIN STA FAIL: 0 of 1 sets``, the port not found), a
core clock arrival 0.1 ns late (setup differs from sign-off) and a command that the generator does not
carry (the generator stops and writes no file). ``make combiner-proof-bad`` (status 0) saw the combiner
proof report ``u_combiner.product_cross[13]`` different once a gate in its cone was turned from a NAND
into a NOR, and a point given 2 s as undecided (``undecided u_combiner.product_cross[16]: time limit``),
on the same build.

Not run or not checked
----------------------

The density rules were not checked (``density was not checked``). The hand-off was not read with the
kit's cell Liberty, revision 0.1.4, which the flow uses. The bad inputs of the proof of mutant 21
(``make pick-proof-bad``) run in the test command, not on this build.

