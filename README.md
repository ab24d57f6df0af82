# reacq: Galileo E1 assisted reacquisition engine

`reacq` re-finds Galileo E1 satellites inside the narrow code and Doppler window that network aiding
supplies. Twelve search windows share one correlator of 24 taps at quarter-chip spacing over 2-bit
samples at 8.184 Msps. The engine wipes off the E1C secondary code or the aided E1B symbols, integrates
four frequency bins coherently and then non-coherently, and reports a ranked top eight per window with
sub-tap interpolation. It is one flat block in IHP SG13G2 at 117.5 MHz, with eight SRAM macros, and it
ships in two revisions: the base, and the report-pin ECO, which moves the report stream to the east edge.

![Routed base of the release 1.3 build](runs/release-1.3.png)

**Release 1.3: the base is signed off (`SIGNOFF PASS reacq: 29 passed`); its report-pin ECO, the kit's extra DRC rules, the release bars and the hand-off have not run.** Its RTL is release 1.2's with one repair: each reset link
(`rtl/reset_link.sv`) catches another domain's reset of any length, through a flop that the far reset
clears asynchronously and two stages on the near clock, so a core reset shorter than one `fabric_clk`
period or a sample reset shorter than one `core_clk` period reaches the near half of every crossing. The
near half leaves reset one edge later than before after another domain's reset, and the interface's
Release of the resets gives the new edges. Release 1.2's repairs stand: every closed epoch carries the
POWER_SHIFT and BIN_STEP that its block took, and the interface lists every reset crossing with its
reason, which `make reset-crossings` checks.

One `make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean clone of `3628d50` with an empty build
folder built the base from synthesis, and its sign-off gave `SIGNOFF FAIL reacq (not signed off): 28
passed; failed: electrical` on one pin: `u_record_ram2.u_macro/A_DIN[34]` slewed at 0.6214 ns at the slow
corner against the memory's 0.5952 ns. Its driver is a hold delay cell with no stronger size, and the
routed-base step held every load to the standard cells' limit. The step now holds macro loads to the
macro's own limit and puts a buffer before such pins (`953a221`). The same make call, started again at
`953a221` in a copy of that build folder, kept every stage up to the hold ECO by content, built the base
from the routed-base step and gave `SIGNOFF PASS reacq: 29 passed` (setup +0.542 ns, hold +0.057 ns,
electrical 19 of 19). That call was stopped after the base's verdict, so the report-pin ECO of release
1.3, its sign-off, the kit's extra DRC rules, the project's checks on the routed databases, the combiner
proofs, the release bars and the hand-off have not run on release 1.3.

The last build with both revisions signed off is release 1.2's, one make call on an empty folder at `0f09a27`:
`SIGNOFF PASS reacq: 29 passed` and `SIGNOFF PASS reacq_eco: 30 passed`, with the release bars (30 and 31
passed) and the hand-off (`PLAIN STA PASS: 12 of 12 sets`) on the same build (runs/release-1.2.rst). Its
RTL misses a far reset that no edge of the near clock meets, which release 1.3 repairs.

## Base: targets and results

Every figure comes from the signed-off base of the make call at `953a221` (runs/release-1.3.rst), by
sign-off, unless the row says otherwise. The `3628d50` build's figures differ by under 0.01% except where
the row says.

| Target | Required | Measured | Source |
|---|---|---|---|
| Power in the workload, typical corner | at most 32.0 mW | 23.59 mW (clock 7.83, sequential 12.18, combinational 3.41, SRAMs 0.17) | sign-off |
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns) | met, +0.542 ns (func, `u_aiding_port.wb_pending` to `preload_code_rate[5]`) | sign-off |
| Hold, every corner and mode | not negative | +0.057 ns (fast) | sign-off |
| Clock arrivals, slow corner | 2.65 to 2.75 ns | core 2.663 ns, sample 2.700 ns, fabric 2.702 ns | sign-off; the project's clock check did not run on this build |
| Skew at port registers, slow corner | core at most 0.5 ns | core 0.279 ns, sample 0.048 ns, fabric 0.076 ns | sign-off |
| Clock nets | at most 8 loads, 150 ps of clock-pin slew at typical | met; worst clock-pin slew 116 ps | sign-off |
| Slew, capacitance, fanout | within Liberty's limits | met (19 of 19 items); in the `3628d50` build one memory pin was over, 0.6214 ns against 0.5952 ns | sign-off |
| Outline | die 3,600,000 to 3,700,000 um2, the outline of release 1.0 | 3,832 x 958 um (3,671,056 um2), 58.1% utilization | sign-off |
| Band utilization, every 500 um stretch | at most 60% | not run on this build | floorplan check |
| Scan | eight chains in their domains | 6 x 1,575 or 1,576 core, 187 fabric, 43 sample (flow log); shift simulation not run on this build | flow, scan check |
| Stream ports, 40% and 55% | slack not negative | not run on this build | port check |
| Router violations, antennas | none | none | sign-off |
| Static IR drop per rail | at most 3% | 0.052% | sign-off |
| DRC, LVS | clean | clean with the kit's main and back-end rules; the extra rules not run on this build | sign-off |
| Size | about 33,000 cells | 51,635 synthesized cells, 41,400 logic cells, 56,516 placed (one slew buffer more than `3628d50`) | sign-off |
| Spare cycles, twelve windows; overruns | at least 16%; 0 | 16.38%; 0 | bench |
| Testbench runs | all pass | 12 of 12 (17 of 17 items), the reset pulse runs among them | bench |
| Coverage, lines and branches | 90% | 98.36% of lines, 96.55% of branches | coverage |
| Mutants caught | 85% of all, 70% of control | 96.7%, 100% | mutants |

## Report-pin ECO: targets and results

The report-pin ECO of release 1.3 has not been built to its verdict. The figures below are those of
release 1.2's ECO in the `0f09a27` build (runs/release-1.2.rst), on release 1.2's RTL.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS reacq_eco: 30 passed`, and 31 passed with `--release` | sign-off |
| Setup and hold at 55% | not negative | +0.492 ns (slow), +0.037 ns (fast) | sign-off |
| Power in the workload, typical corner | at most 32.0 mW | 23.14 mW | sign-off |
| Disturbance | at most 3% of the base's instances | 163 cells disturbed, bound 1,688 of 56,287 | sign-off goals |
| Clock trees | identical to the base | identical (3,562, 28 and 61 tree cells) | clock-tree identity script |

## Exit criteria

1. The base signs off at the base budgets: **holds**, SIGNOFF PASS (29 passed) at `953a221`.
2. The ECO signs off at the final budgets and pins, with the clock tree identical and the disturbance
   within 3%: **not run** in release 1.3; met in release 1.2.
3. The sustained workload keeps twelve windows in real time with 16% spare: **holds**, 16.38% with 0
   overruns.
4. Power in the workload at most 32.0 mW: **holds**, 23.59 mW on the release 1.3 base.

## Equivalence

The `signoff` command's equivalence checks compare the final netlist with `scan_en` and `test_mode` at
0. On the signed-off release 1.3 base, against the synthesized netlist (`equiv`) every point is proved. Against the
RTL (`rtl`) it proved 101 of 101 outputs, the next state of 9,805 of 9,832 registers, the clocks and
resets of all 9,824 registers and 1,916 of 1,916 macro inputs. The other 27 compare points, squarer and
sector registers of `u_combiner`, rest on 20,000 random cycles with no difference. `make combiner-proof`
proves those points by BDDs in ABC on a build's exported netlist; it has not run on release 1.3's base,
and on release 1.2's it proved 27 of 27 on each revision.

The clock-gated RTL is proved equal to the RTL of release 1.0.1 (commit `0ab1058`, read from the
history) by `make gating-equiv` (`tests/equiv/gating_equiv.py`, in CI). The later repairs (the epoch
parameters, the reset links with their catch flops) are ported onto that copy without gates by
`tests/equiv/release_repair.patch`, which must apply exactly. Each `clock_gate` is modelled as a load
enable, registers are matched by name, and Yosys proves all 10,525 points by induction in 90 s, in
functional mode (`test_mode` held at 0 on both sides). `make gating-equiv-bad` gives a gate an enable
without its synchronous clear, and the proof finds exactly those 8 bits different.

## Status

Release 1.3 at this commit. Closed: the reset links that catch a far reset of any length, with the
interface's new release edges and reset-crossing table (`make reset-crossings`: 31 listed, 0 unlisted),
the bench runs of a short core reset during a code read, a code write and after an interrupt, and of a
short sample reset with windows loaded, which pass at 24 taps (sign-off) and 32 taps (`make
bench-taps32`) and fail with release 1.2's reset link (`make bench-pulse-bad`, in CI); the scan rule that
keeps the catch flops out of the chains; the base's sign-off, `SIGNOFF PASS reacq: 29 passed`, with the
routed-base step's repair of slew at memory pins. `tb/pending` holds no row of this project's.

Open:
- the signed-off base comes from a make call that kept the `3628d50` build's stages up to the hold ECO
  and built the rest at `953a221`, not from one call on an empty folder;
- release 1.3's report-pin ECO, its sign-off, the kit's extra DRC rules on both GDS files, the project's
  clock, port, scan, floorplan, four-state and ECO checks on the routed databases, the combiner proofs,
  the release bars and the hand-off have not run;
- the core tree has no root pad, so the root trim cannot move it: its routed mean was 2.663 ns, 0.013 ns
  inside the window;
- a CTRL write that changes POWER_SHIFT or BIN_STEP while ENABLE is 1 is not tested; the interface
  forbids it;
- the reset crossing check takes each listed reason on trust: synchroniser depth, the order in which a
  reset and a toggle reach a register, and pulse widths are argued in the table, not proved;
- a write that a core reset ends with ERROR may have been performed (6 of 12 in the pulse run), which the
  interface now states;
- sign-off's design check allows twelve bench entries, so `reset_release` and the four pulse runs share
  one, each from a power-on reset;
- the bench's release and pulse runs keep every reset edge at least 1 ns from an edge of its own clock;
- the clock stage's insertion is reported, not judged (the routed value is judged); the routing
  allowances (sample 0.15 ns, fabric 0.08 ns) come from few builds;
- the core tree holds far more cells than the estimate of about 1,400;
- one surviving mutant in the command's count, `u_peak_search.pick` never reset: `make pick-proof` (in
  CI) proves that it changes no output of peak_search;
- the gating proof covers functional mode only;
- the flow and the project's checks use the kit's cell Liberty (revision 0.1.4), and sign-off and the
  hand-off check the flow platform's copy (revision 0.1.3);
- the hold ECO stops at its round limit of three, not on a clean round;
- `flow/hold_correlation.tcl` also times scan data pins in functional mode;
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
folder; nothing under it is committed. In the release 1.3 build, on 8 threads and 15 cores with other
work beside it, synthesis to placement took 10 min, the clock stage 41 min, routing 41 min, the hold ECO
62 min, the root trim, clock slew step and finish 12 min, GDS and views 5 min, and the base's sign-off 33
min; in release 1.1's build the extra DRC rules took 57 min on each GDS.

## Documents

- `doc/plan.rst`: the specification, with the signal processing, clocks, budgets, memories and floorplan.
- `doc/interface.rst`: ports, registers, descriptor and report formats, resets and ordering.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the top level provides around the block, for both revisions.
- `runs/power-census.rst`: the power census of release 1.0.1, the reason for release 1.1's changes.
- `runs/`: the run records.
