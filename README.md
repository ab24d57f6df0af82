# reacq: Galileo E1 assisted reacquisition engine

`reacq` re-finds Galileo E1 satellites inside the narrow code and Doppler window that network aiding
supplies. Twelve search windows share one correlator of 24 taps at quarter-chip spacing over 2-bit
samples at 8.184 Msps. The engine wipes off the E1C secondary code or the aided E1B symbols, integrates
four frequency bins coherently and then non-coherently, and reports a ranked top eight per window with
sub-tap interpolation. It is one flat block in IHP SG13G2 at 117.5 MHz, with eight SRAM macros, and it
ships in two revisions: the base, and the report-pin ECO, which moves the report stream to the east edge.

![Routed base of release 1.1](runs/release-1.1.png)

**Release 1.2: both revisions SIGNOFF PASS in the build and with the release bars; hand-off passed.** The RTL
repairs two faults of release 1.1. Every closed epoch carries POWER_SHIFT and BIN_STEP as its block took
them, from the values written with the write that sets ENABLE, so an epoch combined after ENABLE falls or
after a fabric reset keeps its own values (bench runs at 24 taps in sign-off and at 32 taps by
`make bench-taps32`). Each domain's half of a crossing is cleared by another domain's reset on its own
clock edge, through `rtl/reset_link.sv`, and the interface lists every remaining reset crossing with its
reason, which `make reset-crossings` checks.

One `make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean clone of `0f09a27` with an empty build
folder built both revisions from synthesis in 2 h 5 min (07:31 to 09:36; the base was at its views by 08:37) and gave
`SIGNOFF PASS reacq: 29 passed` and `SIGNOFF PASS reacq_eco: 30 passed`; the kit's extra DRC rules passed
on both GDS files (`1 passed`, drc, in their own configurations); the combiner proofs passed (27 of 27 on
each revision). Figures of that run (runs/signoff.csv): setup +0.516 ns (base) and +0.492 ns (ECO), hold
+0.037 ns, power 23.13 mW (base) and 23.14 mW (ECO), ECO disturbance bound 1,688 of 56,287 instances.
The routed-base step now trims each clock's root on the extracted database (`flow/clock_trim.tcl`): the
clock check on the routed base reads core 2.701 ns, sample 2.705 ns and fabric 2.713 ns, all within 2.65
to 2.75 ns. In that make call the project's clock check failed on two of its own faults, not on the
layout: it counted an antenna diode on the `sample_clk` port net as a sink, and it judged the clock
stage's insertion against the routed window although the trees now aim below it by the routing
allowance. Both were mended (`a092bed`) and the clock checks were run again on the same build: PASS on the
clock stage, the routed base and the ECO. Every other project check passed in the call (ports at 40% and
55%, scan, floorplan, four-state, reset crossings, clock-tree identity, disturbance). The release bars on
the same build (`signoff run --release`, each with its own output folder): `SIGNOFF PASS reacq: 30 passed`
and `SIGNOFF PASS reacq_eco: 31 passed` (163 cells disturbed). `make handoff` on the
same build: `PLAIN STA PASS: 12 of 12 sets`, every set within 0.05 ps of sign-off's worst slack with 0
endpoints apart. `make handoff-bad` passed: the misspelt port, the unknown command and the core clock's
arrival 0.1 ns late (161 endpoint slacks differ from sign-off by more than 10 ps) each fail as required.
Not yet done: the README's tables, doc/integration.rst and runs/release-1.2.rst still give the earlier
figures (release 1.1's, and the d210352 build's), not this run's. The tables below still give release
1.1's figures.

**Release 1.1** cuts the power in the workload from 40.08 mW to 23.21 mW at the typical corner, with the
function of release 1.0.1 and its outline, macro places, pins, power grid and scan chains. The clock
leaves stand on the smallest buffer that holds 0.2 ns of slew at the slow corner, 52 more clock gates
serve the register groups that the power census found mostly idle, and the trees are balanced on the slow
corner's wire capacitance (runs/power-census.rst, runs/release-1.1.rst). Release 1.0.1 is built by commit
`0ab1058`.

**How release 1.1 was run.** `make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record` ran on a clean clone of
`2415aee` with an empty build folder to the base's sign-off, which failed one check (clock-pin slew at
the typical corner on 38 pins). The clock slew step on the routed base (`flow/clock_slew_eco.tcl`) was
added, and the same make call ran again in the same checkout and build at `8c13c06`, which kept every
stage up to the hold ECO by content and ran the rest: the base from that step on, the report-pin ECO,
both sign-offs, the extra DRC rules and every project check. The combiner proof's list of known points
gained one squarer bit (`3e76a15`) while the run went on, before that proof ran. Every figure below comes
from that build. A single make call on an empty folder at the final commit has not been run.

**Both revisions are signed off in the build:** `SIGNOFF PASS reacq: 29 passed` and `SIGNOFF PASS
reacq_eco: 30 passed`, with the list of open items empty and the power goal (at most 32.0 mW) among the goals.
The release bars on the same build: `SIGNOFF PASS reacq: 30 passed` and `SIGNOFF PASS reacq_eco: 31 passed`. The kit's extra DRC
rules, in configurations of their own: `PASS drc 3 of 3 items passed` on the base's GDS (3,396 s) and
on the ECO's (3,037 s). Every project check passed except one: the clock check fails on the fabric clock, whose
arrival at the slow corner is 2.778 ns against the window of 2.65 to 2.75 ns, so `make` ended with the
failure marker set. `make handoff` passed on the build (12 of 12 sets); `make handoff-bad`, run after it,
fails on one of its three cases (see Status).

## Base: targets and results

Every figure comes from the release 1.1 build (runs/release-1.1.rst) at commit `8c13c06`, on release
1.1's RTL, except the size row's first figure, which comes from the first synthesis. Release 1.0.1's
figure follows where it changed. The release 1.2 base's figures are in runs/release-1.2.rst.

| Target | Required | Measured | Source |
|---|---|---|---|
| Power in the workload, typical corner | at most 32.0 mW | **23.21 mW** (clock 7.53, sequential 12.04, combinational 3.46, SRAMs 0.17); release 1.0.1 40.08 mW | sign-off |
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns) | met, +0.322 ns (func, `cfg_enable` to `epoch_end`); release 1.0.1 +0.572 ns | sign-off |
| Hold, every corner and mode | not negative | +0.046 ns (fast) | sign-off |
| Clock gates, setup and hold of each enable | not negative | +1.060 ns (slow), +0.217 ns (fast) | sign-off's timing tables |
| Core clock arrival and skew, slow corner | 2.65 to 2.75 ns, at most 0.6 ns | 2.674 ns, skew 0.530 ns (release 1.0.1 2.775 ns) | sign-off, clock check |
| Sample clock arrival | 2.65 to 2.75 ns | 2.742 ns, skew 0.094 ns | sign-off, clock check |
| Fabric clock arrival | 2.65 to 2.75 ns | **2.778 ns, 0.028 ns above the window**, skew 0.076 ns; 2.726 ns at the clock stage | sign-off, clock check (fails) |
| Clock nets | at most 8 loads, 150 ps of clock-pin slew at typical | met; worst clock-pin slew 121 ps | sign-off |
| Outline | die 3,600,000 to 3,700,000 um2, the outline of release 1.0 | 3,832 x 958 um (3,671,056 um2); 51.33% at the start | sign-off goals, floorplan check |
| Band utilization, every 500 um stretch | at most 60% | 54.9% on the routed base (720 to 1,220 um); release 1.0.1 56.7% | floorplan check |
| Scan | eight chains in their domains | 6 x 1,564 or 1,565 core, 174 fabric, 43 sample; shift simulation passes on all eight | floorplan and scan checks |
| Stream ports, 40% and 55% | slack not negative | 40%: +1.443 ns worst (`rpt_ready` to `rpt_data[3]`); 55%: +0.166 ns worst (`rpt_ready` to `rpt_data[3]`); release 1.0.1 +0.179 ns | port check |
| Slew, capacitance, fanout | within Liberty's limits | no pin over at any corner; SRAM read data at most 11.88 fF (both revisions) of 64 fF | sign-off, SRAM load report |
| Router violations, antennas | none | none | sign-off |
| Static IR drop per rail | at most 3% | 0.127% | sign-off |
| DRC, LVS | clean | clean, with the kit's main and back-end rules in sign-off and its extra rules in a configuration of their own (`PASS drc 3 of 3 items passed` on both GDS files; density was not checked) | sign-off, extra DRC |
| Size | about 33,000 cells | 34,307 cells at 24 taps (area mapping, first synthesis); 41,448 logic cells, 56,146 placed (release 1.0.1 44,606 and 59,877) | sign-off |
| Spare cycles, twelve windows; overruns | at least 16%; 0 | 16.38%; 0 | bench |
| Testbench runs | all pass | 12 of 12 (17 of 17 items) | bench |
| Coverage, lines and branches | 90% | 98.32% of lines, 96.62% of branches | coverage |
| Mutants caught | 85% of all, 70% of control | 96.7% (29 of 30), 100% (20 of 20) | mutants |

## Report-pin ECO: targets and results

From the same build, on the base's routed database.

| Target | Required | Measured | Source |
|---|---|---|---|
| Report stream on the east edge, every other pin unchanged | as stated | 66 pins on the east edge (Metal3, 1.68 um pitch); the other 186 pins unchanged | floorplan check, sign-off frozen |
| Power in the workload, typical corner | at most 32.0 mW | 23.22 mW | sign-off |
| Stream ports at 55% | slack not negative | aiding +1.460 / +2.554 ns, report +0.404 / +1.590 ns (inputs / outputs) | port check |
| Clock trees | identical to the base | identical on all three clocks (3,572, 30 and 62 tree cells); sign-off reads the same arrivals to within 0.1 ps | clock-tree identity script, sign-off frozen |
| Logic | only sizes, buffers and places change; registers keep their names | 0 changes under `[frozen]` logic | sign-off frozen |
| Disturbance | at most 3% of the base's 56,154 instances (1,684) | by the script 177 (0.32%): 18 antenna diodes added, 140 resized, 19 moved; by sign-off's goals 258: 0 added, 140 resized, 118 moved | disturbance script, sign-off goals |
| SRAMs and outline | frozen | unchanged | disturbance script, sign-off frozen |
| Setup and hold at 55% | not negative | +0.322 ns (`cfg_enable` to `epoch_end`, slow), +0.046 ns (fast) | sign-off |
| Equivalence with the RTL and the netlist | proved | as the base (see Equivalence) | sign-off, combiner proof |
| DRC, LVS, IR drop | as the base | clean, with the extra rules in their own configuration; clean; 0.127% | sign-off, extra DRC |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the build, and with `--release` (31 passed) | sign-off |

## Exit criteria

1. The base signs off at the base budgets: **holds.** SIGNOFF PASS. One project check fails: the fabric
   clock's arrival (above).
2. The ECO signs off at the final budgets and pins, with the clock tree identical and the disturbance
   within 3%: **holds.** SIGNOFF PASS, identical trees, 0.32%.
   The fabric clock's arrival is the base's.
3. The sustained workload keeps twelve windows in real time with 16% spare: **holds**, 16.38% with 0
   overruns.
4. Power in the workload at most 32.0 mW: **holds**, 23.21 mW on the base and 23.22 mW on the ECO.

## Equivalence

The `signoff` command's equivalence checks compare the final netlist of each revision register by
register, with `scan_en` and `test_mode` at 0. Against the synthesized netlist (`equiv`) every point is
proved. Against the RTL (`rtl`) the base's run proved 101 of 101 outputs, the next state of 9,722 of 9,749
registers, the clocks and resets of all 9,741 registers and 1,916 of 1,916 macro inputs. The other 27
compare points, squarer and sector registers of `u_combiner`, rest on 64 random runs of 20,000 cycles
with no difference. `make combiner-proof` and `make combiner-proof-eco` prove the
points that it leaves to random cycles by BDDs in ABC: 27 proved, 0 undecided and 0 different on each revision, in 37 and
38 s. The base's run left one squarer bit, `u_combiner.product_low[14]`, that release 1.0.1's run had decided, and
the proof's list of known points gained it before the proof ran.

The clock-gated RTL of release 1.1 is proved equal to the RTL of release 1.0.1 (commit `0ab1058`, read
from the history) by `make gating-equiv` (`tests/equiv/gating_equiv.py`, in CI). The later repair, which
carries POWER_SHIFT and BIN_STEP with each epoch and clears the link resets on their own clocks, is
ported onto that copy without gates by `tests/equiv/release_repair.patch`, which must apply exactly.
Each `clock_gate` is modelled as a load enable, registers are matched by name, and Yosys proves all
10,522 points by induction in 54 to 75 s (two runs), in functional mode (`test_mode` held at 0 on both
sides, since with it high every gate is open and a gated register loads where release 1.0.1 held it).
`make gating-equiv-bad` gives a gate an enable without its synchronous clear, and the proof finds
exactly those 8 bits different.

## Status

Release 1.2 at this commit: closed are the repair of the combiner's POWER_SHIFT and BIN_STEP with the
bench run that fails on release 1.1's RTL and passes on this one, the reset links with the interface's
table of reset crossings and its check (in CI, with its bad input, release 1.1's RTL), the gating proof
against release 1.0.1 with the repair ported, and the specification's ten gaps and epoch bound. Open:
the base's sign-off (one net, above), the report-pin ECO, the extra DRC rules, the release bars and the
hand-off of release 1.2, the sample and fabric clock arrivals on its base, and the hand-off check's new
per-endpoint comparison, which has not run yet. `tb/pending` holds no row of this project's.

Release 1.1. Closed: the specification and its review table, the reference model and its cases, the RTL with its
clock gating and the proof against release 1.0.1, the testbench with every run passing, coverage and
mutants at their targets, the constraints of both modes, scan with its shift simulation, three clock
trees within their slew and fanout limits, routing with no violation, overflow or antenna, the hold ECO
and the clock slew step on the extracted block, the stream ports at 40% and 55%, the report-pin ECO with
its own configuration and scripts, GDS, views, DRC with the kit's extra rules, LVS, IR drop, the power
goal of at most 32.0 mW, and the combiner's compare points that sign-off leaves to random cycles.

Open or thin, none on the pending list (no sign-off limit covers them):
- the fabric clock's arrival at the slow corner is 2.778 ns, 0.028 ns above the 2.65 to 2.75 ns window,
  and the project's clock check fails on it in the run; the tree was padded to 2.704 ns at the clock
  stage (2.726 ns by the check there), and routing added 0.05 ns, as it added 0.09 ns in release 1.0.1;
  the pad was not moved in this release;
- release 1.1 comes from one build in which the make call ran twice (before and after the clock slew
  step), not from one call on an empty folder, and so does the release 1.2 base (before and after the
  clock stage's trim);
- the core tree holds 3,650 cells, of which 989 `sg13g2_buf_8` level buffers and most of the 2,392
  `buf_2` leaves stand in gated branches that the tree builder spread over sparse sinks; they draw little
  in the workload, but they are far more than the estimate of about 1,400;
- one surviving mutant in the command's count, `u_peak_search.pick` never reset: `make pick-proof` (in
  CI) proves that it changes no output of peak_search, with the clock gates modelled as load enables and
  `test_mode` free; the command's own whole-design proof does not decide it;
- the gating proof covers functional mode only (`test_mode` at 0);
- the flow, the views and the project's clock and port checks use the kit's cell Liberty (revision 0.1.4),
  and sign-off and the hand-off check the flow platform's copy (revision 0.1.3);
- the hold ECO stops at its round limit of three, not on a clean round;
- the plain-`sta` check of the hand-off compared the worst slack of each mode and corner only, and in
  release 1.1 that is an internal path (`cfg_enable` to `epoch_end`), so its bad input with the core
  clock's arrival 0.1 ns late on the input delays did not change the worst slack and passed:
  `make handoff-bad` failed on that case in release 1.1; the check now also compares every endpoint's
  slack with sign-off's, which has not run yet;
- the `reset_release` run keeps every release more than 1 ns from a clock edge;
- `flow/hold_correlation.tcl` also times scan data pins in functional mode;
- the kit's density rules were not checked on either GDS; the GDS holds filler cells but no metal or
  active density fill, which is left to the top level.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, `signoff --only lock,design,bench,coverage,mutants`, four-state check, the testbench at 32 taps, the proof of the `pick` mutant, the gating proof and the reset crossing check with their bad inputs, synthesis to global placement with its checks, floorplan check and `signoff --early` |
| `make place` | synthesis, floorplan, power grid, scan, global and detailed placement, into `build/flow/` |
| `make route eco gds views` | clock trees, routing, the hold ECO on the extracted block, fill, GDS and the hand-off views |
| `make eco-gds eco-views` | the report-pin ECO on the routed base, into `build/flow/reacq_eco/` |
| `make -j3 signoff` | everything above from a clean checkout, then the `signoff` command on both configurations, the kit's extra DRC rules on both GDS files, the combiner proofs and the project's clock, port, scan, floorplan, four-state, reset crossing, clock-tree identity and disturbance checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `signoff run signoff/reacq.toml --release` | the release bars, after a recorded run (likewise `reacq_eco.toml`) |
| `make handoff` | the hand-off of both revisions into `build/handoff/`, with the plain SDC and its check in `sta` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make gating-equiv` | proves the clock-gated RTL equal to release 1.0.1's with the ported repair, each gate as a load enable |
| `make reset-crossings` | lists every register that takes data or an enable from a register of another reset, and fails on one that the interface's table of reset crossings leaves out |
| `make bench-taps32` | every testbench run that sign-off makes, with TAPS at 32 and the cases that the model writes for 32 taps. `make bench-taps32-bad` must see release 1.1 fail the closing cases, and `make bench-pulse-bad` must see each short reset pulse run fail with release 1.2's reset link |
| `make power-census` | power by group, unit and clock level as sign-off computes `power_mw`, on a signed-off build (`CENSUS_SIGNOFF`, `CENSUS_DB`) |
| `python3 flow/enable_census.py --out DIR` | register groups by shared load enable and the share of workload cycles in which each enable is high |
| `python3 model/gen_cases.py --taps 24 --out tests/cases` | regenerates the test cases from the model |

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off),
Yosys with read_slang and ABC, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, `patch` and `git` (the gating proof reads release 1.0.1 from the history), the IHP
SG13G2 kit in `$PDK_ROOT`, and Python 3.11 with numpy and pytest. `build/` may be a link to a cache
folder; nothing under it is committed. In the release 1.1 build, on 8 threads and 15 cores, synthesis to the clock stage took 21 min, routing
30 min and the hold ECO 53 min; after the clock slew step (6 min), GDS and views, the base's sign-off took
25 min, the report-pin ECO was built beside it, and the extra DRC rules took 57 min on each GDS.

## Documents

- `doc/plan.rst`: the specification, with the signal processing, clocks, budgets, memories and floorplan.
- `doc/interface.rst`: ports, registers, descriptor and report formats, resets and ordering.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the top level provides around the block, for both revisions.
- `runs/power-census.rst`: the power census of release 1.0.1, the reason for release 1.1's changes.
- `runs/`: the run records.
