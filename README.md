# reacq: Galileo E1 assisted reacquisition engine

`reacq` re-finds Galileo E1 satellites inside the narrow code and Doppler window that network aiding
supplies. Twelve search windows share one correlator of 24 taps at quarter-chip spacing over 2-bit
samples at 8.184 Msps. The engine wipes off the E1C secondary code or the aided E1B symbols, integrates
four frequency bins coherently and then non-coherently, and reports a ranked top eight per window with
sub-tap interpolation. It is one flat block in IHP SG13G2 at 117.5 MHz, with eight SRAM macros, and it
ships in two revisions: the base, and the report-pin ECO, which moves the report stream to the east edge.

![Routed base of the release 1.3 build](runs/release-1.3.png)

**Release 1.3: both revisions are signed off, `SIGNOFF PASS reacq: 29 passed` and `SIGNOFF PASS
reacq_eco: 30 passed`, with the release bars (`--release`: 30 and 31 passed) and the hand-off.**
Each reset link (`rtl/reset_link.sv`) catches another domain's reset of any length, through a flop that
the far reset clears asynchronously and two stages on the near clock, so a core reset shorter than one
`fabric_clk` period or a sample reset shorter than one `core_clk` period reaches the near half of every
crossing. The interface's Release of the resets gives the edges on which each half leaves reset. Every
closed epoch carries the POWER_SHIFT and BIN_STEP that its block took, and the interface lists every
reset crossing with its reason, which `make reset-crossings` checks.

Every figure below comes from release 1.3's build at `018fd12` (runs/release-1.3.rst), by sign-off unless
the row says otherwise. The build is one build folder that `make -j3 signoff THREADS=8
SIGNOFF_FLAGS=--record` filled in three calls: on an empty folder at `3628d50` (synthesis to the hold
ECO, whose stages the later calls kept by their inputs' content), at `953a221` (the routed-base step,
which now repairs slew at memory pins, finish, GDS, views and the base's sign-off) and at `018fd12` (the
report-pin ECO, both sign-offs, the kit's extra DRC rules, the project's checks and the combiner proofs).
Between `3628d50` and `018fd12` only the routed-base step, documents and run records changed. The release bars and
the hand-off ran on the same folder at `018fd12`. Since `018fd12` only documents, `runs/` and the
ECO's disturbance goals changed: the make call writes those goals into `signoff/reacq_eco.limits.toml`
from the base (at most 1,695 of 56,524 instances), and the ECO's sign-off read them.

## Base: targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Power in the workload, typical corner | at most 32.0 mW | 23.59 mW (clock 7.83, sequential 12.18, combinational 3.41, SRAMs 0.17) | sign-off; `make power-census` gives the same 23.591 mW |
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns) | met, +0.542 ns (func) | sign-off |
| Hold, every corner and mode | not negative | +0.057 ns (fast) | sign-off |
| Clock arrivals, slow corner | 2.65 to 2.75 ns | core 2.663 ns, sample 2.700 ns, fabric 2.702 ns; the project's check reads 2.662, 2.698 and 2.702 ns | sign-off, clock check |
| Skew at port registers, slow corner | core at most 0.5 ns | core 0.279 ns, sample 0.048 ns, fabric 0.076 ns | sign-off |
| Clock nets | at most 8 loads, 150 ps of clock-pin slew at typical | met; worst clock-pin slew 116 ps | sign-off |
| Slew, capacitance, fanout | within Liberty's limits | met (19 of 19 items) | sign-off |
| Outline | die 3,600,000 to 3,700,000 um2, the outline of release 1.0 | 3,832 x 958 um (3,671,056 um2), 58.1% utilization | sign-off |
| Band utilization, every 500 um stretch | at most 60% | densest 54.9% (from 490 um) | floorplan check |
| Scan | eight chains in their domains | 6 x 1,575 or 1,576 core, 187 fabric, 43 sample; every chain shifts its pattern intact | scan check |
| Stream ports, 40% and 55% | slack not negative | worst +1.578 ns at 40%, +0.302 ns at 55% (`rpt_ready` to `rpt_data[50]`) | port check |
| Router violations, antennas | none | none | sign-off |
| Static IR drop per rail | at most 3% | 0.052% | sign-off |
| DRC, LVS | clean | clean with the kit's main, back-end and extra rules | sign-off |
| Size | about 33,000 cells | 51,635 synthesized cells, 41,400 logic cells, 56,516 placed | sign-off |
| Spare cycles, twelve windows; overruns | at least 16%; 0 | 16.38%; 0 | bench |
| Testbench runs | all pass | 12 of 12 (17 of 17 items), the reset pulse runs among them | bench |
| Coverage, lines and branches | 90% | 98.36% of lines, 96.55% of branches | coverage |
| Mutants caught | 85% of all, 70% of control | 96.7%, 100% | mutants |

## Report-pin ECO: targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS reacq_eco: 30 passed`, and 31 passed with `--release` | sign-off |
| Setup and hold at 55% | not negative | +0.513 ns (slow), +0.057 ns (fast) | sign-off |
| Stream ports, 40% and 55% | slack not negative | worst +1.681 ns at 40%, +0.404 ns at 55% (`rpt_ready` to `rpt_data[53]`) | port check |
| Power in the workload, typical corner | at most 32.0 mW | 23.60 mW | sign-off |
| Disturbance | at most 3% of the base's instances | 175 resized and 124 moved, 299 in all, bound 1,695 of 56,524 instances; the project's count is 23 added, 175 resized, 19 moved, 217 in all (0.38%) | sign-off goals, disturbance check |
| Clock trees | identical to the base | identical (3,613, 28 and 61 tree cells) | clock-tree identity check |
| DRC, LVS, scan, floorplan | as the base | clean with the extra rules; 8 chains intact; densest stretch 54.9% | sign-off, scan and floorplan checks |

## Exit criteria

1. The base signs off at the base budgets: **holds**, SIGNOFF PASS (29 passed; 30 with `--release`).
2. The ECO signs off at the final budgets and pins, with the clock tree identical and the disturbance
   within 3%: **holds**, SIGNOFF PASS (30 passed; 31 with `--release`), trees identical, 299 cells
   disturbed against 1,695.
3. The sustained workload keeps twelve windows in real time with 16% spare: **holds**, 16.38% with 0
   overruns.
4. Power in the workload at most 32.0 mW: **holds**, 23.59 mW (base) and 23.60 mW (ECO).

## Equivalence

The `signoff` command's equivalence checks compare the final netlist with `scan_en` and `test_mode` at
0. On each revision of release 1.3, against the synthesized netlist (`equiv`) every point is proved.
Against the RTL (`rtl`) it proved 101 of 101 outputs, the next state of 9,805 of 9,832 registers, the
clocks and resets of all 9,824 registers and 1,916 of 1,916 macro inputs. The other 27 compare points,
squarer and sector registers of `u_combiner`, rest on 20,000 random cycles with no difference in
sign-off; `make combiner-proof` proves them by BDDs in ABC on a build's exported netlist, 27 of 27 on
each revision of release 1.3.

The clock-gated RTL is proved equal to the RTL of release 1.0.1 (commit `0ab1058`, read from the
history) by `make gating-equiv` (`tests/equiv/gating_equiv.py`, in CI). The later repairs (the epoch
parameters, the reset links with their catch flops) are ported onto that copy without gates by
`tests/equiv/release_repair.patch`, which must apply exactly. Each `clock_gate` is modelled as a load
enable, registers are matched by name, and Yosys proves all 10,525 points by induction in 90 s, in
functional mode (`test_mode` held at 0 on both sides). `make gating-equiv-bad` gives a gate an enable
without its synchronous clear, and the proof finds exactly those 8 bits different.

## Status

Release 1.3 at this commit, figures from the build at `018fd12`. Closed: the reset links that catch a
far reset of any length, with the interface's release edges and reset-crossing table (`make
reset-crossings`: 31 listed, 0 unlisted); the bench runs of a short core reset during a code read, a
code write and after an interrupt, and of a short sample reset with windows loaded, which pass at 24
taps (sign-off) and 32 taps (`make bench-taps32`) and fail with release 1.2's reset link (`make
bench-pulse-bad`, in CI); the scan rule that keeps the catch flops out of the chains; the routed-base
step's repair of slew at memory pins; sign-off of both revisions with the release bars, the kit's extra
DRC rules on both GDS files, the project's clock, port, scan, floorplan, four-state, reset crossing,
clock-tree identity and disturbance checks, the combiner proofs and the hand-off (`PLAIN STA PASS`).
`tb/pending` holds only the locked general row, and there is no `signoff/pending`.

Open:
- the build's stages come from three make calls on one folder (above), not from one call on an empty
  folder;
- the report-pin ECO's first timing reads the hold ECO's extraction, made before the routed-base step
  put a slew buffer on `net27857`, so its "before" slacks ignore that buffer (two STA-1651 warnings); its
  later steps extract the ECO's own database;
- the core tree has no root pad, so the root trim cannot move it: its routed mean is 2.663 ns, 0.013 ns
  inside the window;
- a CTRL write that changes POWER_SHIFT or BIN_STEP while ENABLE is 1 is not tested; the interface
  forbids it;
- the reset crossing check takes each listed reason on trust: synchroniser depth, the order in which a
  reset and a toggle reach a register, and pulse widths are argued in the table, not proved;
- a write that a core reset ends with ERROR may have been performed (6 of 12 in the pulse run), which the
  interface states;
- sign-off's design check allows twelve bench entries, so `reset_release` and the four pulse runs share
  one, each from a power-on reset;
- the bench's release and pulse runs keep every reset edge at least 1 ns from an edge of its own clock;
- the clock stage's insertion is reported, not judged (the routed value is judged); the routing
  allowances (sample 0.15 ns, fabric 0.08 ns) come from few builds;
- the core tree holds far more cells than the estimate of about 1,400 (3,613 tree cells);
- one surviving mutant in the command's count, `u_peak_search.pick` never reset: `make pick-proof` (in
  CI) proves that it changes no output of peak_search;
- the gating proof covers functional mode only;
- the flow and the project's checks use the kit's cell Liberty (revision 0.1.4), and sign-off and the
  hand-off check the flow platform's copy (revision 0.1.3);
- the hold ECO stops at its round limit of three, not on a clean round;
- `flow/hold_correlation.tcl` also times scan data pins in functional mode;
- sign-off and the project's disturbance check count the ECO's changes differently: sign-off 0 added,
  175 resized and 124 moved (299), the project 23 added, 175 resized and 19 moved (217); the 23 added
  cells are antenna diodes (`sg13g2_antennanp`), and the difference in moved cells has not been traced;
- the kit's density rules were not checked; the GDS holds filler cells but no metal or active density
  fill, which is left to the top level.

No ECO script or metal-change patch of an earlier layout is held outside the build: every script of the
flow and of the report-pin ECO runs in `make signoff`.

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
folder; nothing under it is committed. In release 1.3's build, on 8 threads and 15 cores with other
work beside it, synthesis to placement took 10 min, the clock stage 41 min, routing 41 min, the hold ECO
62 min, the root trim, clock slew step and finish 12 min, GDS and views 5 min, the report-pin ECO to its
GDS and views 55 min, the base's sign-off 33 min, the ECO's 27 min, the extra DRC rules 71 min on the
base's GDS and 61 min on the ECO's, beside the rest, and `--release` 39 min (base, 4 jobs) and 29 min (ECO).

## Documents

- `doc/plan.rst`: the specification, with the signal processing, clocks, budgets, memories and floorplan.
- `doc/interface.rst`: ports, registers, descriptor and report formats, resets and ordering.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the top level provides around the block, for both revisions.
- `runs/power-census.rst`: the power census of release 1.0.1, the reason for release 1.1's changes.
- `runs/`: the run records.
