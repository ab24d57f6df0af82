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

The picture is the signed-off base of the call at 953a221.

How the run went
----------------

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

Figures of the base
-------------------

=================================  =====================  =====================
Figure                             Release 1.2 (0f09a27)  Release 1.3 (3628d50)
=================================  =====================  =====================
Setup, func, slow                  +0.516 ns              +0.542 ns
Hold, fast                         +0.037 ns              +0.057 ns
Power in the workload, typical     23.13 mW               23.59 mW
Synthesized cells                  51,711                 51,635
Standard-cell area                 1,061,400 um2          1,070,899 um2
Wire                               3.554e6 um             3.535e6 um
=================================  =====================  =====================

Clock arrivals at the slow corner by sign-off: core 2.663 ns, sample 2.700 ns, fabric 2.702 ns; port
skew 0.279, 0.048 and 0.076 ns. The root trim resized one sample pad and two fabric pads; the core tree
has no root pad, so its routed mean of 2.663 ns stays 0.037 ns below the 2.70 ns target and inside the
2.65 to 2.75 ns window. Power by group: clock 7.83 mW, sequential 12.18 mW, combinational 3.41 mW, SRAMs
0.17 mW. Static IR drop 0.052% (VDD). 56,515 placed cells, 41,400 logic cells, 9,714 registers.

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
  beside it.

Open and not checked
--------------------

- The report-pin ECO of release 1.3, its sign-off, the kit's extra DRC rules, the project's checks on the
  routed databases, the combiner proofs, ``--release`` and the hand-off did not run on this build.
- The core tree has no root pad, so the root trim cannot move its routed mean (2.663 ns here).
- The pulse runs keep each reset edge at least 1 ns from an edge of its own clock, so a release within a
  synchroniser's recovery time is not tested.
