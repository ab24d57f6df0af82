Release run 1.0: the base and the report-pin ECO
=================================================

The run was one ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` call on a clean clone of commit
1a5754c with an empty build folder. It rebuilt the base from synthesis to GDS, built the report-pin ECO on
the routed base, ran the ``signoff`` command on both configurations and ran every project script: clock,
port (40% and 55%), scan, four-state, floorplan, clock-tree identity and disturbance, then the SRAM load and
hold correlation reports. The RTL is that of the freeze (a6da388). Nothing in the checkout or the build
folder was changed while it ran.

Stage times at 8 threads, from the files' times: synthesis to the end of the clock stage 32 min, routing
with shift-mode hold 53 min, the hold ECO with its extractions 61 min, finishing, GDS and views 6 min, then
the base's sign-off command (44 min) while the report-pin ECO was built (44 min), and the ECO's sign-off
command after it (about 46 min).

.. image:: release.png

Verdicts
--------

In the run::

    SIGNOFF FAIL reacq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt,
    levels, faults, record

::

    SIGNOFF FAIL reacq_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt,
    levels, faults, record

Electrical failed on nothing but the pending list: the slew row of the last run had nothing under it any
more (``nothing fails under the pending row reacq:electrical:slew/*: remove the row``). Every slew,
capacitance and fanout item passed at all three corners in both modes; the worst slew is 0.5612 ns at
``u_code_ram1`` A_DIN[40] (limit 0.5952 ns there), and the slew limit of 2.507 ns is nowhere approached.
The rows were removed at commit c9f3e3a, and the command was run again, by the same configurations, on the
same build folder and its databases, each into a folder of its own:

::

    SIGNOFF PASS reacq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    SIGNOFF PASS reacq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both ran with ``--record``, and wrote the same rows of ``runs/signoff.csv`` as the run itself.

The figures below are those of the run; the second runs of the command read the same.

Changes since the closure run
-----------------------------

=========================  =====================================================================
Change                     Why, and the closure run's figure
=========================  =====================================================================
Shared tie cells           A tie serves up to eight loads in a 40 um square (flow/share_ties.tcl,
                           after global placement): 7,366 of 9,321 ties removed. One tie per
                           RESET_B pin took 3.9% of the rows in the stretch from 1,010 to 1,510 um,
                           which read 60.3% once routed.
Slew repair at global      ``repair_design`` with 20% slew and 10% capacitance margin on the global
route                      route's estimate: 8 nets repaired (6 buffers, 1 resized). The closure
                           run had 3 pins 0.5 ps over the slew limit.
Clock wire estimate        The clock stage estimates clock wires at 0.65 mohm/um and 0.145 fF/um,
                           which read the closure run's core tree at 2.618 ns against 2.614 ns
                           extracted. The platform's values had read it 0.21 ns high.
Core clock pad             The core tree's root pad stands at the trunk's start and goes in after
                           the memory branches, and a pad that moves the mean away from 2.7 ns
                           comes out again. Here the tree needed none.
=========================  =====================================================================

Before and after, by class
--------------------------

==========================  ===============================  ===============================
Class                       Closure run (75b4769)            This run (1a5754c)
==========================  ===============================  ===============================
Slew, slow corner           3 pins over 2.507 ns by 0.5 ps   0 pins over at every corner
SRAM read-data load         12.80 fF worst (record_ram2)     13.23 fF worst (record_ram2
                                                             A_DOUT[5]), limit 64 fF
Hold, fast corner           +0.040 ns                        +0.062 ns
Setup, slow corner          +0.346 ns                        +0.572 ns
Stream ports at 55%         report inputs +0.503 ns          report inputs +0.341 ns
Core clock, clock stage     2.823 ns, skew 0.492 ns          2.683 ns, skew 0.388 ns
Core clock, extracted       2.614 ns, skew 0.447 ns          2.678 ns, skew 0.433 ns
Band, densest 500 um        60.3% (1,010 to 1,510 um)        56.7% (560 to 1,060 um)
Placed cells, cell area     67,622; 1,179,463 um2            59,877; 1,119,608 um2
Wire length                 3,514,479 um                     3,625,667 um
Hold ECO delay cells        448 + 360 + 203                  436 + 325 + 138
==========================  ===============================  ===============================

Base figures
------------

=====================  ========================================================================
Check                  Base figures (sign-off command, this run)
=====================  ========================================================================
bench                  11 runs, 16 items pass; 16.38% spare, 0 overruns
coverage, mutants      98.33% of lines, 96.93% of branches; 93.3% of mutants, 100% of control
slack                  setup +0.572 ns (func, slow); hold +0.062 ns (fast, both modes)
clocks                 pass; port skew 0.147 ns (core, slow), clock-pin slew 85.9 ps (typ)
electrical             every item passes; failed only on the stale pending row
routing, drc, lvs      0 router violations, 3,625,667 um of wire; 0 DRC markers; LVS clean
ir, power              0.0875% drop (1.05 mV); 40.08 mW in the workload at typical
equiv                  9,630 of 9,630 registers and 101 of 101 outputs equal to the netlist
size                   59,877 placed cells, 1,119,608 um2 of cells, 59.5% of the core
goals                  die 3,671,056 um2 (3,600,000 to 3,700,000); 16.38% spare; 0 overruns
=====================  ========================================================================

Worst setup paths, func mode, slow corner (sign-off)::

    0.572  u_code_ram0.u_macro -> code0_read_data[39]
    0.582  u_record_ram2.u_macro -> record2_read_data[63]
    0.596  u_code_ram0.u_macro -> code0_read_data[49]

Worst hold paths, fast corner::

    0.062  u_window_state.g_window[6].record[235] -> u_window_state.g_window[7].record[235] (SCD)
    0.064  ahb_hwdata[28] -> access_write_data[28]
    0.064  u_window_state.g_window[3].record[138] -> u_window_state.g_window[7].record[140] (SCD)

Hold ECO, each round on its own extraction (target 0.04 ns, 0.25 ns at SRAM inputs)::

    round 1 before: setup 0.437 ns, hold -0.090 ns over both corners
    eco: 436 cells added, 824 nets routed again
    round 2 before: setup 0.435 ns, hold 0.008 ns over both corners
    eco: 325 cells added, 650 nets routed again
    round 3 before: setup 0.435 ns, hold 0.040 ns over both corners
    eco: 138 cells added, 276 nets routed again

The stage stopped at its round limit of three, not on a clean round; the rounds after the first mended
endpoints above zero and under the target, most of them SRAM inputs under 0.25 ns.

Global routing ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          224988        134174           59.64%             0 /  0 /  0
    Metal3          415476        209929           50.53%             0 /  0 /  0
    Metal4          549775         96058           17.47%             0 /  0 /  0
    Metal5          701593         54369            7.75%             0 /  0 /  0
    Total          1891832        494530           26.14%             0 /  0 /  0

Project checks on the base
--------------------------

Clock check (``make clock-check``), slow corner, at the clock stage (its estimate) and on the final
database with the views' extracted parasitics:

==========  ===========================  ===========================  ==========================
Clock       Clock stage: mean, skew      Extracted: mean, skew        Closure run, extracted
==========  ===========================  ===========================  ==========================
core_clk    2.683 ns, 0.388 ns           2.678 ns, 0.433 ns           2.614 ns, 0.447 ns
sample_clk  2.700 ns, 0.037 ns           2.749 ns, 0.023 ns           2.661 ns, 0.030 ns
fabric_clk  2.712 ns, 0.025 ns           2.756 ns, 0.031 ns           2.755 ns, 0.028 ns
==========  ===========================  ===========================  ==========================

The core tree is within 0.05 ns of 2.7 ns at both stages, with 0.167 ns of the 0.6 ns skew left once
extracted. The sample and fabric trees keep their 2.7 ns, within 0.056 ns.

Port check on the final database, slow corner, extracted:

================  ====================  ====================
Group             40%                   55%
================  ====================  ====================
aiding inputs     +3.050 ns             +1.773 ns
aiding outputs    +3.645 ns             +2.368 ns
report inputs     +1.618 ns             +0.341 ns
report outputs    +3.817 ns             +2.541 ns
================  ====================  ====================

The worst report input at 55% is ``rpt_ready`` to ``rpt_data[8]``.

Floorplan check, band utilization by 500 um stretch on the routed base, fill left out:

===========  ==============
Stretch      Base, routed
===========  ==============
10-510       53.6%
510-1010     56.4%
1010-1510    56.4%
1510-2010    52.8%
2010-2510    48.9%
2510-3010    49.4%
3010-3510    25.2%
3510-3822    21.5%
===========  ==============

The densest 500 um window, in 10 um steps, is 56.7% from 560 um. Every other floorplan item passes,
with the eight scan chains of 1,564 or 1,565 core cells, 174 fabric and 43 sample cells. The scan shift
simulation returns every pattern bit on all eight chains, and the four-state check passes.

SRAM read-data load
-------------------

Worst output load per memory, from ``flow/sram_loads.tcl`` on sign-off's parasitics of this run:

============  ==================  =========  =========  =========  ==========
Memory        Worst pin           Slow (fF)  Typ (fF)   Fast (fF)  ECO, slow
============  ==================  =========  =========  =========  ==========
code_ram0     A_DOUT[21]          8.26       8.03       7.85       8.26
code_ram1     A_DOUT[34]          8.28       8.04       7.86       8.28
sample_ram    B_DOUT[9]           7.41       7.26       7.18       7.41
bank_ram0     A_DOUT[6]           7.67       7.50       7.39       7.67
bank_ram1     A_DOUT[10]          8.30       8.06       7.88       8.30
record_ram0   A_DOUT[32]          8.29       8.05       7.87       8.29
record_ram1   A_DOUT[8]           7.64       7.47       7.36       7.64
record_ram2   A_DOUT[5]           13.40      12.61      11.89      13.47
============  ==================  =========  =========  =========  ==========

The first full run had seven pins over 64 fF, worst 85.64 fF; the closure run's worst was 12.80 fF.

Hold correlation
----------------

``flow/hold_correlation.tcl`` compared the flow's extraction with sign-off's at the fast corner on the
final base, over the worst hold endpoints under each::

    hold correlation: 85 endpoints, sign-off reads at most 0.016 ns below the flow

The ECO's 0.04 ns target covers that difference. The script times scan data pins in func mode too, so its
worst rows are SCD pins at +0.040 ns under sign-off, where the command's hold figure is +0.062 ns.

Report-pin ECO
--------------

The ECO stage ran on the routed base of this run::

    eco before: report_inputs worst setup slack 0.435 ns at 55%
    eco: 66 report pins on the east edge, 718.66 um down to 609.42 um
    eco: 66 port buffers and tie cells moved, 47 buffers sized up
    eco: 113 nets routed again
    eco: 9 cells added, 66 moved or resized, fill aside

.. image:: release-east.png

The east edge of the ECO's layout, with the 66 report pins on Metal3 at a 1.68 um pitch.

=======================  ======================  ======================
Figure                   Base                    ECO
=======================  ======================  ======================
Setup, sign-off          +0.572 ns (40% ports)   +0.101 ns (55% ports)
Report inputs at 55%     +0.341 ns               +0.055 ns
(port check)
Report outputs at 55%    +2.541 ns               +2.044 ns
Aiding in / out at 55%   +1.773 / +2.368 ns      +1.770 / +2.372 ns
Hold, fast               +0.062 ns               +0.062 ns
Placed cells             59,877                  59,886
Cell area                1,119,608 um2           1,120,007 um2
Wire length              3,625,667 um            3,661,968 um
IR drop, power           0.0875%, 40.08 mW       0.0875%, 40.09 mW
=======================  ======================  ======================

The ECO's worst setup path is ``rpt_ready`` to ``rpt_data[8]`` at +0.101 ns under sign-off at 55%; the
project's port check reads +0.055 ns on the same path from the views' extraction. Both pass, with little
to spare: the closure run's ECO had +0.290 ns there.

- Clock trees: identical on all three clocks (3,072, 20 and 43 tree cells), by the clock-tree identity
  script, and ``[frozen]`` clock_tree, ports, pins and outline report 0 changes.
- Disturbance: 75 of 59,885 base instances (0.13%): 9 antenna diodes added, 47 port buffers moved and
  sized up (counted once, as resized), 19 tie cells of constant report bits moved; the eight SRAMs
  unchanged. Sign-off's goals count 0 added, 47 resized and 66
  moved (113), since they count every moved pin's buffer and no diode.
- None of the 16 spare gates was used (the floorplan check counts 17 spare cells and their tie on the
  ECO's database, as on the base), and no flop was added.
- Scan shift simulation passes on all eight chains of the ECO netlist; equivalence with the RTL and the
  netlist passes; DRC 0 markers, LVS clean.
- The floorplan check with the ECO's pin sides passes, densest stretch 56.7%.

Not run or not checked
----------------------

- The kit's extra DRC rules, which both configurations leave out.
- ``signoff run --release`` was not run.
- The hold ECO stopped at its round limit, not on a clean round.
- The two mutant survivors stand as before: mutant 16 in ``u_fabric_link_reset``, whose only port-visible
  effect lies in a window that the interface does not specify, and ``pick`` in peak_search, argued
  equivalent.
