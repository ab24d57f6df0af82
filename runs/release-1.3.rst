Release run 1.3: reset links that catch a short reset
=====================================================

Release 1.2's reset links took another domain's reset only as the data input of their first flop on the
near clock. A core reset shorter than one ``fabric_clk`` period, or a sample reset shorter than one
``core_clk`` period, could fall between two edges of the near clock and never reach the near half of the
crossings, while the far domain's own registers were cleared at once. The fabric half then took the
cleared handshake and event toggles as an acknowledge or an event: a code read waiting for the core
answered OKAY with the previous read's data, a write was acknowledged and lost, and a stray aiding bit
reappeared in IRQ_STATUS. A short sample reset restarted the writer while the core kept its windows
loaded.

In ``reset_link`` the far reset now clears a catch flop asynchronously, and the catch flop passes two
stages on the near clock. The near half is still cleared on the second edge of its own clock after the
far reset falls, and now leaves reset on the third edge after the far reset rises, one edge later than
before. The interface's Release of the resets moves by that edge where ``core_rst_n`` or
``fabric_rst_n`` is the later release. The catch flops stay outside the scan chains, since the
crossing check found one at the end of chain 4 on a trial placement.

.. image:: release-1.3.png

The picture is the routed base. The ECO's east end (its ``east.png``, scaled to two thirds and 256
colours):

.. image:: release-1.3-east.png

The build
---------

One build folder, filled by ``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in three calls, each on
a clean clone:

- at 3628d50, on an empty folder, from 16:14: synthesis to the hold ECO, the root trim, the clock slew
  step, finish, GDS, views and the base's sign-off, which failed on one memory pin's slew (below);
- at 953a221, in a copy of that folder, from 20:13: every stage up to the hold ECO kept by its inputs'
  content, the routed-base step onward built again with its repair, and the base's sign-off, ``SIGNOFF
  PASS reacq: 29 passed`` (20:35 to 21:01); the call was stopped after that verdict;
- at 018fd12, in a copy of that folder, from 22:02: every stage of the base kept by content, the
  report-pin ECO built on the routed base (22:02 to 22:57), both sign-offs, the kit's extra DRC rules on
  both GDS files, the project's checks and the combiner proofs. Between 3628d50 and 018fd12 only the
  routed-base step (``flow/clock_slew_eco.tcl``) and documents changed.

``--release`` on both configurations and ``make handoff`` and ``make handoff-bad`` then ran on the same
folder at 018fd12.

Verdicts at 018fd12
-------------------

::

    SIGNOFF PASS reacq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS reacq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PARTIAL reacq_extra_drc (not signed off): 1 passed; not run: [every other check]
    SIGNOFF PARTIAL reacq_eco_extra_drc (not signed off): 1 passed; not run: [every other check]
    SIGNOFF PASS reacq: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
    SIGNOFF PASS reacq_eco: 31 passed; not applicable: rebuilt, levels, faults          (--release)

The base's sign-off ran from 22:11 to 22:44 (rtl check 1,990 s), the ECO's from 22:59 to 23:26, the
extra DRC rules on the base's GDS from 22:02 to 23:13 and on the ECO's from 22:59 to 00:00 (862 rules, no marker);
``--release`` took 39 min on the base (23:00 to 23:39, 4 jobs) and 29 min on the ECO (23:46 to 00:15, 8 jobs), whose record check passed 19 of 19 items. Both
recorded runs left ``runs/signoff.csv`` with the base's figures as the 953a221 call wrote them and the
ECO's figures new.

Figures
-------

=================================  =====================  =====================  =====================
Figure                             Release 1.2 base       Release 1.3 base       Release 1.3 ECO
=================================  =====================  =====================  =====================
Setup, func, slow                  +0.516 ns              +0.542 ns              +0.513 ns (55%)
Hold, fast                         +0.037 ns              +0.057 ns              +0.057 ns
Power in the workload, typical     23.13 mW               23.59 mW               23.60 mW
Synthesized cells                  51,711                 51,635                 51,635
Placed cells                       not recorded           56,516                 56,539
Standard-cell area                 1,061,400 um2          1,070,913 um2          1,071,940 um2
Wire                               3.554e6 um             3.535e6 um             3.580e6 um
=================================  =====================  =====================  =====================

Clock arrivals at the slow corner by sign-off: core 2.663 ns, sample 2.700 ns, fabric 2.702 ns (ECO:
core 2.664 ns, the others equal); port skew 0.279, 0.048 and 0.076 ns. Power by group: clock 7.83 mW,
sequential 12.18 mW, combinational 3.41 mW, SRAMs 0.17 mW; ``make power-census`` gives the same
23.591 mW. Static IR drop 0.052%. 41,400 logic cells, 9,714 registers. Equivalence on each revision:
``equiv`` every point; ``rtl`` 101 of 101 outputs, 9,805 of 9,832 next states, 9,824 of 9,824 clocks
and resets, 1,916 of 1,916 macro inputs, 0 differences in 64 random runs of 20,000 cycles. Mutants
96.7% of all and 100% of control (survivor: ``u_peak_search.pick`` never reset).

The report-pin ECO moved the 66 report pins on the east edge from 718.66 um down to 609.42 um, moved 66
port buffers and tie cells, sized up 47 buffers and added 23 cells; sign-off's goals counted 0 added,
175 resized and 124 moved (299 disturbed, at most 1,695 of 56,524 base instances), the project's
disturbance check 23 added, 175 resized and 19 moved (217, 0.38%), with the 8 memories unchanged.
Sign-off's frozen check: 0 changes to the clock tree, ports, pins, outline and logic.

Project checks at 018fd12
-------------------------

========================================  =================================================================
Check                                     Result
========================================  =================================================================
Clock check, clock stage                  PASS on all three trees (insertion not judged: core 2.701 ns)
Clock check, routed base and ECO          PASS; core 2.662 (ECO 2.663), sample 2.698, fabric 2.702 ns;
                                          skew 0.498, 0.123, 0.133 ns
Clock check, late source (bad input)      fails as required: ``FAIL insertion delay 2.762 ns mean``
Port check, base                          PASS; worst +1.578 ns at 40%, +0.302 ns at 55%
Port check, ECO                           PASS; worst +1.681 ns at 40%, +0.404 ns at 55%
Scan check, both revisions                PASS; 8 chains, each pattern returned intact
Floorplan check, both revisions           PASS; densest 500 um stretch 54.9%
Four-state check (``make xcheck``)        XCHECK PASS
Reset crossings                           31 listed, 0 unlisted, 0 problems
Clock-tree identity                       PASS; 3,613, 28 and 61 tree cells identical
Disturbance                               PASS; 217 of 56,524 (0.38%), limit 3%
Combiner proofs                           27 proved, 0 undecided, 0 different, on each revision
Hold correlation                          93 endpoints; sign-off reads at most 0.017 ns below the flow
SRAM output loads, slow                   at most 13.70 fF (``u_record_ram2`` A_DOUT[5])
========================================  =================================================================

Hand-off
--------

``make handoff`` (23:47 to 23:54, 3 jobs) wrote both
revisions' GDS, LEF, netlist, pin order, Liberty and SPEF at three corners and the plain SDC of each mode
and corner, and timed them in plain ``sta``::

    revision   mode   corner      setup  sign-off       ps        hold  sign-off       ps   endpoints  apart   verdict
    reacq      func   slow       0.5417    0.5417    +0.00      0.1734    0.1734    +0.00       43577      0   PASS
    reacq      func   fast       3.6821    3.6821    +0.02      0.0567    0.0567    +0.00       43577      0   PASS
    reacq_eco  func   slow       0.5129    0.5129    +0.02      0.1734    0.1734    +0.00       43577      0   PASS
    reacq_eco  func   fast       2.4372    2.4372    +0.03      0.0567    0.0567    +0.00       43577      0   PASS
    PLAIN STA PASS: 12 of 12 sets

(the typical corner and shift mode rows, all within 0.04 ps, are left out here). ``make handoff-bad``
passed: the generator refused a command that it does not carry (``set_clock_latency``), the misspelt
port failed (``port 'rpt_redy' not found``), and the core clock's arrival 0.1 ns late failed on 161
endpoint slacks more than 10 ps from sign-off's.

The base's first sign-off (3628d50)
-----------------------------------

One ``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 3628d50, with an empty build
folder, ran from 16:14: synthesis to placement to 16:24, the clock stage to 17:05, routing to 17:46, the
hold ECO's three rounds (469, 418 and 227 delay cells) to 18:50, the root trim, clock slew step and finish
to 19:02, and GDS and views to 19:07. The base's sign-off ran from 19:09 to 19:42. A CI dry run and a
trial placement shared the machine with the first hour. The call was stopped after the base's verdict,
with the report-pin ECO, its sign-off and the kit's extra DRC rules under way.

Verdict of the base
-------------------

::

    SIGNOFF FAIL reacq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

::

    FAIL  electrical   17 of 19 items passed, 392 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_record_ram2.u_macro/A_DIN[34] 0.6214 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_record_ram2.u_macro/A_DIN[34] 0.6214 ns (at most 0.5952)

Every other check passed, among them bench (17 of 17 items, with the reset pulse runs), coverage (98.36%
of lines, 96.55% of branches), mutants (96.7% and 100%), gatesim (24 of 24), equiv, rtl, crossings (9 of
9), structure, placement, routing, antenna, grid, power, IR drop, DRC, LVS, corners, clocks (22 of 22),
sdc, constrained and exceptions.

The pin is a data input of a record memory, whose Liberty allows 0.595 ns. It is driven by a hold ECO
delay cell (``hold27866``, ``sg13g2_dlygate4sd3_1``) over a long wire. The flow's extraction, with the
nominal capacitance, read 0.559 ns, and sign-off's slow corner carries 12% more. The routed-base step
held every load to the standard cells' 2.507 ns and so did not see it.

The base's figures equal those of the table above, but for 56,515 placed cells and 1,070,899 um2 of
cell area, one slew buffer fewer. The root trim resized one sample pad and two fabric pads; the core tree
has no root pad, so its routed mean of 2.663 ns stays 0.037 ns below the 2.70 ns target and inside the
2.65 to 2.75 ns window.

Repair of the routed-base step
------------------------------

The step now holds a load on a macro to the smallest ``max_transition`` of the macro's slow Liberty,
divided by 1.12 (0.531 ns for all three memories), and gives an over-limit driver the next drive
strength. Where the driver has none, as for the delay cell here, an ``sg13g2_buf_4`` is inserted at the
centre of the over-limit macro pins and drives them. Run by hand on a copy of this build's hold ECO
database, then finished::

    data slew: hold27866 (sg13g2_dlygate4sd3_1) at 0.559 ns has no stronger size, a buffer goes in before u_record_ram2.u_macro/A_DIN[34]
    data slew: macro_slew_buffer_0 (sg13g2_buf_4) on net27857 near 3492.38 753.79
    clock slew: 57 cells resized, 150 nets routed again

Sign-off's slack and electrical checks on that database (``--only slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 138 s
    PASS  slack        42 of 42 items passed, 138 s
    figures: period_ns=8.51 setup_slack_ns=0.54172 hold_slack_ns=0.056725

The same make call was started again at 953a221 in a copy of this build folder. It kept every stage up
to the hold ECO by content and built the rest: the root trim (the same three pads), the slew step with the
one buffer, finish, GDS, views and the base's sign-off (20:35 to 21:01)::

    SIGNOFF PASS reacq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.542 ns, hold +0.057 ns, power 23.59 mW, 56,516 placed cells, electrical 19 of 19; the clock
arrivals are those above to within 0.1 ps. The call was stopped after this verdict, with the report-pin
ECO and the extra DRC rules under way. The picture above is this base.

Checks of the repair
--------------------

- The four reset pulse runs fail with release 1.2's reset link at 32 taps (``make bench-pulse-bad``, in
  CI): reads ``OKAY`` with the previous read's data, writes ``OKAY``, ``IRQ_STATUS 00000002`` after the
  pulse, and ``LOADED 0000000f`` after a short sample reset. With the mended link they pass at 24 taps
  (sign-off, 17 of 17 items) and at 32 taps (``make bench-taps32``, 12 of 12 runs).
- With the mended link and release 1.2's edge figures, ``reset_core`` and ``reset_release`` failed one
  edge early (``code write on edge 5 answered ERROR, expected OKAY``); the interface and the bench now
  give the new edges.
- On a placement of the first commit of the repair, sign-off's crossing check failed: ``stage 1 of 2
  (u_fabric_link_reset.catch_far) must feed one flip-flop of its own clock and nothing else, and feeds
  scan_out[4]``. The catch flops now stay outside the chains, and the check passed (9 of 9) there and in
  the build.
- ``make reset-crossings``: 31 listed, 0 unlisted; ``make gating-equiv``: 10,525 points proved.
- CI dry runs (``.ci/run`` on clean clones, empty home) of 3628d50 passed in 27 min, with the layout run
  beside it, and of 91bcc97, which records this build, in 20 min.

Open and not checked
--------------------

- The build's stages come from three calls on one folder, not from one call on an empty folder.
- The report-pin ECO's first timing read the hold ECO's extraction, made before the routed-base step put
  a buffer on ``net27857``, so its "before" slacks ignore that buffer (two STA-1651 warnings on
  ``u_record_ram2.u_macro``); the ECO's later steps extracted its own database.
- Sign-off and the project's disturbance check count the ECO's added and moved cells differently (0 and
  124 against 23 and 19). The 23 added cells are antenna diodes (``sg13g2_antennanp``); the difference
  in moved cells has not been traced.
- The core tree has no root pad, so the root trim cannot move its routed mean (2.663 ns here).
- The pulse runs keep each reset edge at least 1 ns from an edge of its own clock, so a release within a
  synchroniser's recovery time is not tested.
