Release run 1.2: epoch parameters and reset crossings (not signed off)
======================================================================

Release 1.2 repairs two faults of release 1.1's RTL and builds both revisions again. The combiner read
POWER_SHIFT and BIN_STEP live from a copy that reloaded while the synchronised ENABLE was low and that a
fabric reset cleared, so an epoch combined after ENABLE fell, or after a fabric reset, used the new or
cleared values, and the report of a dwell that closed just before such an event came out saturated. The
AHB slave now keeps the values written with the write that sets ENABLE, the core copies them when the
synchronised ENABLE rises, each block takes the copy at its start, and the pair travels with every closed
epoch into the combiner. A reset of one domain also cleared the other domains' halves of the crossings at
once, at any phase of their clocks, while registers outside that reset sampled them. Each link reset
(``reset_link``) now clears at once on its own domain's reset and on the second edge of its own clock
after another domain's reset, and the code request passes a third flop in the core, so that a fabric
reset's clear of the request toggle never starts a service. The interface states each remaining reset
crossing and its reason in a table that ``make reset-crossings`` holds the RTL to.

The first build (d210352) failed sign-off on one net, and the routed-base step gained a repair for it
and a trim of each clock's root on the extracted database. The second build, one make call on an empty
folder at 0f09a27, signed off both revisions (see Second build). Its reset links still missed a far reset
that no edge of their clock met, which release 1.3 repairs (release-1.3.rst).

.. image:: release-1.2.png

The picture is the routed base of the first build; the second build's picture was not kept.

How the run went
----------------

A first call of ``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 91888fe, with
an empty build folder, ran synthesis (00:40), placement (00:50) and the clock stage (01:14). Its fabric
tree's root pads stopped at 2.585 ns against their target of 2.64 ns, one ``buf_4`` short of 2.707 ns,
because one pad moves the mean by about 0.11 ns. The call was stopped in routing. The clock stage gained
a trim (``trim_root`` in ``flow/cts.tcl``): after padding, it applies in turn the single change, one more
root buffer or another size for a root buffer, that brings the mean nearest its target, until the mean
lies within 0.01 ns. Tried on that clock stage's database it reached 2.647 ns in two changes.

The same make call then ran again at d210352 in the same checkout and build folder from 01:55. Make
compares each stage's inputs by content, so it kept synthesis to placement, whose inputs had not
changed, and ran the clock stage (to 02:30), routing (to 03:05), the three rounds of the hold ECO (435,
359 and 200 delay cells, to 04:15), the clock slew step (30 leaves sized up), GDS and views. The base's
sign-off ended at 05:06.

Verdict
-------

::

    SIGNOFF FAIL reacq (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 9 pins over; worst place21745/A 2.688 ns (at most 2.507)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.16578 ns (at least 0), preload_request_window[3]$_DFF_PN0_/Q
            to preload_phase[23]$_DFFE_PP_/D; 3 of 20114 endpoints miss, by 0.3168 ns in all

Every other check passed, among them bench (17 of 17 items, the new run included), coverage, mutants,
gatesim, equiv, crossings (9 of 9), structure, placement, routing, antenna, grid, power, IR drop, DRC,
LVS, corners, clocks (22 of 22), sdc, constrained and exceptions.

Both misses are one net. ``_42429_``, a ``sg13g2_nor2_1`` in the window state's preload logic, drives
212.8 fF: eight loads, among them repair buffers that placement left up to 600 um apart. Its output
slews at 2.69 ns at the slow corner, over the Liberty limit of 2.51 ns, and takes 2.06 ns, so the three
paths through it miss setup. The flow's own timing, on its extraction with the nominal capacitance, read
+0.168 ns before the hold ECO, and sign-off's slow corner carries 12% more capacitance, which on this
slew costs about 0.33 ns.

Repair, tried on the routed database
------------------------------------

The routed-base step (``flow/clock_slew_eco.tcl``) now also takes every data driver whose worst load
slew, on the hold ECO's extraction, exceeds the Liberty limit divided by 1.12 (2.238 ns), and puts it on
the next drive strength of its function. Run on a copy of this build's hold ECO database, it found one
driver, ``_42429_`` at 2.452 ns, sized it to ``sg13g2_nor2_2`` beside the 30 clock leaves, and routed the
69 touched nets again to no violation. Sign-off's slack and electrical checks on that database (``--only
slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        42 of 42 items passed, 205 s
    figures: period_ns=8.51 setup_slack_ns=0.41796 hold_slack_ns=0.046554

The step has not run inside a make call: the base must be built again from it.

Clock arrivals
--------------

==============  ================  ==================  ===================  ===============  ===============
Clock           Clock stage,      Clock check,        Clock check,         Sign-off, slow   Release 1.1,
                flow              clock stage         routed base                           sign-off
==============  ================  ==================  ===================  ===============  ===============
``core_clk``    2.708 ns          2.700 ns, PASS      2.694 ns, PASS       2.696 ns         2.674 ns
``sample_clk``  2.696 ns          2.705 ns, PASS      2.784 ns, FAIL       2.786 ns         2.742 ns
``fabric_clk``  2.641 ns          2.699 ns, PASS      2.752 ns, FAIL       2.752 ns         2.778 ns
==============  ================  ==================  ===================  ===============  ===============

Routing added 0.111 ns to the fabric tree after its root was trimmed 0.06 ns below the target, and 0.090
ns to the sample tree, where release 1.1's routing added 0.074 ns to the fabric tree. Sign-off's arrivals put the
sample clock 0.036 ns and the fabric clock 0.002 ns above the 2.65 to 2.75 ns window, so neither a fixed
allowance nor a trim on placement estimates holds the window. The trees' arrivals are to be set on the
routed database, with its extraction, before finishing.

Other figures of the base
-------------------------

Power in the workload 23.12 mW at the typical corner (clock 7.46, sequential 12.16, combinational 3.33,
SRAMs 0.17), hold +0.047 ns at the fast corner, clock skew 0.545 ns, worst clock-pin slew 116 ps, static
IR drop 0.088%, 56,334 placed cells (41,476 logic), standard-cell area 1,062,003 um2, wire 3,554,394 um.

Checks of the repair
--------------------

- The bench's new run (``closing_reset``, ``closing_write``, ``ctrl_switch``) fails on release 1.1's RTL
  (``window 0 report 0 beat 0: got 8011008000000000, expected 8011000000000000`` for both cases of the
  closing dwell, and window 1's peaks for the parameter change) and passes on the repaired RTL, in the run
  and in CI.
- ``make reset-crossings``: 31 crossings, all listed, PASS in 3 s. ``make reset-crossings-bad`` on release
  1.1's RTL: 95 unlisted, among them ``access_done``, the three interrupt pulses, the four ``cfg_`` copies
  and ``block_done``.
- ``make gating-equiv``: the gated RTL against release 1.0.1's RTL with the repair ported onto it
  (``tests/equiv/release_repair.patch``), 10,522 points proved; the bad input fails on its 8 bits.
- Sign-off's crossings check on the placed base and in the run: 9 of 9 items, with the POWER_SHIFT and
  BIN_STEP copies as qualified data and each far reset reaching only a ``reset_link`` first stage.
- CI dry run (``.ci/run``, clean clone of 91888fe, empty home): passed in 23 min 35 s, with the layout
  run beside it.

Open and not checked
--------------------

- The base fails sign-off on one net (above). The repair of the routed-base step was tried on a copy of
  this build only.
- The report-pin ECO, its sign-off, the kit's extra DRC rules, the project's checks after the clock
  check, ``--release``, the combiner proofs and the hand-off did not finish before this record.
- The sample and fabric clocks' arrivals on the routed base lie above the window, and the project's clock
  check fails on both there (``FAIL insertion delay 2.784 ns mean`` and ``2.752 ns mean``), while all three
  pass it at the clock stage.
- The clock stage's log counts the pads that the loop placed and not the trim's (``6 cells at the root``
  on the fabric clock, which holds seven).
- The hand-off check now compares every endpoint's slack with sign-off's, to catch the wrong-arrival case
  that the worst slack alone missed in release 1.1; it has not run yet.
- A CTRL write that changes POWER_SHIFT or BIN_STEP while ENABLE is 1 is not tested; the interface forbids
  it, and the core keeps the values of the write that set ENABLE.
- The reset crossing check reads the RTL and takes each listed reason on trust: synchroniser depth, the
  order in which a reset and a toggle reach a register, and pulse widths are argued in the table, not
  proved.

Second build
------------

One ``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 0f09a27 with an empty build
folder ran from 07:31 to 09:36 (2 h 5 min): synthesis to placement about 4 min, the clock stage 14 min,
routing 14 to 23 min, the hold ECO 22 min (419, 357 and 180 delay cells), the root trim, clock slew step
and finish 6 min, and the base's sign-off 16 min. Verdicts::

    SIGNOFF PASS reacq: 29 passed
    SIGNOFF PASS reacq_eco: 30 passed

The kit's extra DRC rules passed on both GDS files, and the combiner proofs gave ``27 passed, 0 failed``
on each revision. Setup +0.516 ns (base) and +0.492 ns (ECO), hold +0.037 ns, power 23.13 and 23.14 mW,
51,711 synthesized cells, standard-cell area 1,061,400 um2, wire 3.554e6 um, 163 cells disturbed by the
ECO (disturbance bound 1,688 of 56,287 instances).

The root trim (``flow/clock_trim.tcl``) read the hold ECO's extraction at sign-off's slow scale and
resized one root pad of each of two clocks: the sample tree's from 2.718 ns to 2.700 ns (a ``buf_8``), the
fabric tree's from 2.629 ns to 2.704 ns (a ``dlygate4sd1_1``). The clock check on the routed base read
core 2.701 ns (skew 0.545 ns), sample 2.705 ns and fabric 2.713 ns, each within 2.65 to 2.75 ns.

The make call ended with the failure marker from the project's clock check, on two faults of the check:
it counted an antenna diode (``ANTENNA_81``) on the ``sample_clk`` port net as a sink, and it judged the
clock stage's insertion against the routed window, although the trees aim below it by the routing
allowance. Both were mended at a092bed and the clock checks were run again on the same build: PASS on
the clock stage, the routed base and the ECO, and the late-arrival bad input still fails. Every other
project check passed in the call.

On the same build: ``--release`` gave ``SIGNOFF PASS reacq: 30 passed`` and ``SIGNOFF PASS reacq_eco:
31 passed``; ``make handoff`` gave ``PLAIN STA PASS: 12 of 12 sets``, within 0.05 ps of sign-off with 0
endpoints apart; ``make handoff-bad`` passed, and its wrong-arrival case now fails as required (161
endpoint slacks differ by more than 10 ps).

Not kept: the build folder and its layout picture were lost with the machine, so release 1.3's run
(release-1.3.rst) is the one that the README's figures come from.

