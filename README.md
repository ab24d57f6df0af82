# reacq: Galileo E1 assisted reacquisition engine

`reacq` re-finds Galileo E1 satellites inside the narrow code and Doppler window that network aiding
supplies. Twelve search windows share one correlator of 24 taps at quarter-chip spacing over 2-bit
samples at 8.184 Msps. The engine wipes off the E1C secondary code or the aided E1B symbols, integrates
four frequency bins coherently and then non-coherently, and reports a ranked top eight per window with
sub-tap interpolation. It is one flat block in IHP SG13G2 at 117.5 MHz, with eight SRAM macros, and it
ships in two revisions: the base, and the report-pin ECO, which moves the report stream to the east edge.

![Routed base, the same database in releases 1.0 and 1.0.1](runs/release.png)

**Release 1.0.1** is the commit that records the release run (runs/release-1.0.1.rst): one `make -j3
signoff THREADS=8 SIGNOFF_FLAGS=--record` call on a clean clone of commit `ec09728` with an empty build
folder (every file that the run reads is as at `10c582b`; the later commits change only documents, run
records and the CI script), which rebuilt the base and the report-pin ECO to GDS, ran the `signoff`
command on both, ran the kit's extra DRC rules on both GDS files and ran every project check. Once each
recorded sign-off had ended, `signoff run --release` ran on that configuration on the same build, and
`make handoff` built the hand-off there, while the rest of the run went on.

**Both revisions are signed off, in the run itself:** `SIGNOFF PASS reacq: 29 passed` and `SIGNOFF PASS
reacq_eco: 30 passed`, with `signoff/pending` empty. The release bars: `SIGNOFF PASS reacq: 30 passed` and
`SIGNOFF PASS reacq_eco: 31 passed`. The extra DRC rules, in configurations of their own: `PASS drc 3 of 3
items passed` on the base's GDS (3,227 s) and on the ECO's (3,218 s). Every project check passed in the
run, and `make` ended with status 0.

**RTL freeze** is declared at commit `a6da388`: the RTL in `rtl/` has not changed since. A later RTL change
needs a reason from a report, a review or a failing test.

## Base: targets and results

Every figure comes from the release 1.0.1 run (runs/release-1.0.1.rst) of commit `ec09728`, except the
size row's first figure, which comes from the first synthesis.

| Target | Required | Measured | Source in the release 1.0.1 run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns) | met, +0.572 ns (func, extracted; SRAM read path) | sign-off |
| Hold, every corner and mode | not negative | +0.062 ns (fast) | sign-off |
| Core clock arrival and skew, slow corner | 2.7 ns (2.55 to 2.85 ns), at most 0.6 ns | **2.775 ns, 0.075 ns above 2.7 ns** (the arrival that the port budgets count from, with the wires' capacitance 12% above nominal as sign-off reads the slow corner; the tree was built to 2.7 ns against nominal wires); skew 0.461 ns (clock check on the same parasitics); 2.683 ns, 0.388 ns at the clock stage | sign-off, clock check |
| Sample and fabric clock arrival | as the core clock | 2.822 ns and 2.787 ns, skew 0.025 and 0.034 ns (clock check reads 2.823 and 2.786 ns) | sign-off, clock check |
| Outline | 4:1 at 52% starting utilization; die 3,600,000 to 3,700,000 um2 | 3,832 x 958 um (3,671,056 um2), 52.08% | sign-off goals, floorplan check |
| Band utilization, every 500 um stretch | at most 60% | 56.7% on the routed base (560 to 1,060 um) | floorplan check |
| Scan | eight chains in their domains | 6 x 1,564 or 1,565 core, 174 fabric, 43 sample; shift simulation passes on all eight | floorplan and scan checks |
| Stream ports, 40% and 55% | slack not negative | 40%: +1.455 ns worst; 55%: +0.179 ns worst (both `rpt_ready` to `rpt_data[8]`) | port check |
| Slew, capacitance, fanout | within Liberty's limits | no pin over at any corner; SRAM read data at most 13.40 fF (13.47 fF on the ECO) of 64 fF | sign-off, SRAM load report |
| Router violations, overflow | 0 | 0, 0 | sign-off, global route |
| Antennas | none | none | sign-off |
| Static IR drop per rail | at most 3% | 0.0875% | sign-off |
| DRC, LVS | clean | clean, with the kit's main and back-end rules in sign-off and its extra rules in a configuration of their own | sign-off, extra DRC |
| Size | about 33,000 cells | 34,307 cells at 24 taps (area mapping, first synthesis); 44,606 logic cells, 59,877 placed | sign-off |
| Spare cycles, twelve windows | at least 16% | 16.38% | bench |
| Overruns in the workload | 0 | 0 | bench |
| Testbench runs | all pass | 12 of 12 (17 of 17 items) | bench |
| Coverage, lines and branches | 90% | 98.33% of lines, 97.06% of branches | coverage |
| Mutants caught | 85% of all, 70% of control | 96.7% (29 of 30), 100% (20 of 20) | mutants |
| Power in the workload | not bounded | 40.08 mW at typical | sign-off |

## Report-pin ECO: targets and results

From the same run, on the base's routed database.

| Target | Required | Measured | Source in the release 1.0.1 run |
|---|---|---|---|
| Report stream on the east edge, every other pin unchanged | as stated | 66 pins on the east edge (Metal3, 1.68 um pitch); the other 186 pins unchanged | floorplan check, sign-off frozen |
| Stream ports at 55% | slack not negative | aiding +1.705 / +2.316 ns, report +0.336 / +1.889 ns (inputs / outputs); release 1.0: report inputs +0.055 ns | port check |
| Clock trees | identical to the base | identical on all three clocks (3,072, 20 and 43 tree cells); sign-off reads the same arrivals to within 0.1 ps | clock-tree identity script, sign-off frozen |
| Logic | only sizes, buffers and places change; registers keep their names | 0 changes under `[frozen]` logic | sign-off frozen |
| Disturbance | at most 3% of the base's 59,885 instances (1,796) | by the script 116 (0.19%): 11 antenna diodes added, 86 resized (47 port buffers, 39 logic cells), 19 tie cells moved; by sign-off's goals 168: 0 added, 86 resized, 82 moved, since they leave out the diodes and count a cell that was both resized and moved under both | disturbance script, sign-off goals |
| SRAMs and outline | frozen | unchanged | disturbance script, sign-off frozen |
| New flops on existing leaves and chains | as stated | no flop added; shift simulation passes on all eight chains | scan check |
| Setup and hold at 55% | not negative | +0.570 ns (`rpt_ready` to `rpt_data[8]`, slow; +0.101 ns in release 1.0), +0.062 ns (fast) | sign-off |
| Equivalence with the RTL and the netlist | proved | as the base (see Equivalence) | sign-off, combiner proof |
| DRC, LVS, IR drop | as the base | clean, with the extra rules in their own configuration; clean; 0.0875% | sign-off, extra DRC |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the run, and with `--release` | sign-off |

## Exit criteria

1. The base signs off at the base budgets: **holds.** SIGNOFF PASS, and every project check passes.
2. The ECO signs off at the final budgets and pins, with the clock tree identical and the disturbance
   within 3%: **holds.** SIGNOFF PASS, identical trees, 0.19%.
3. The sustained workload keeps twelve windows in real time with 16% spare: **holds**, 16.38% with 0
   overruns.

## Equivalence

The `signoff` command's equivalence checks compare the final netlist of each revision register by
register, with `scan_en` and `test_mode` at 0. Against the synthesized netlist (`equiv`) every point is
proved. Against the RTL (`rtl`) the run proved 101 of 101 outputs, the next state of 9,720 of 9,747
registers, the clocks and resets of every register and 1,916 of 1,916 macro inputs. The other 27 compare
points, the squarer and sector registers of `u_combiner`, rest on 64 random runs of 20,000 cycles with no
difference. For those points alone, `make combiner-proof` and `make combiner-proof-eco` prove the
netlist's next-state function equal to the RTL's at every value of the registers and inputs that feed it,
by BDDs in ABC, on the netlist that the command exported from each routed database: 27 proved, 0
undecided and 0 different on each revision, in 32 and 33 s. Neither check compares the scan outputs; the
scan check's shift simulation drives every chain.

## Status

Closed: the specification and its review table, the reference model and its cases, the RTL (frozen),
the testbench with every run passing, coverage and mutants at their targets, the constraints of both
modes, scan with its shift simulation, three clock trees, routing with no violation, overflow or antenna,
the hold ECO on the extracted block, slew and the SRAM read-data loads, the band's 60% cap, the stream
ports at 40% and 55%, the report-pin ECO with its own configuration and scripts, GDS, views and a hand-off
of both revisions in plain SDC that a plain `sta` session reads, DRC with the kit's extra rules, LVS, IR
drop, and the combiner's compare points that sign-off leaves to random cycles.

Open or thin, none on the pending list:
- the core clock's arrival at the slow corner is 2.775 ns, 0.075 ns above the 2.7 ns to which the tree
  was built, because the tree was built against nominal wires and sign-off reads the slow corner with 12%
  more capacitance (run record "Clock arrival figures of release 1.0"); it stays inside 2.55 to 2.85 ns,
  and moving the tree is left for a later revision;
- one surviving mutant in the command's count, `u_peak_search.pick` never reset:
  `tests/formal/peak_search_equiv.sh` (`make pick-proof`, in CI) proves that it changes no output of
  peak_search, and so of the block, since `pick` is read only in states that are entered through FLUSH,
  which clears it; the command's own whole-design proof does not decide it;
- the flow, the views and the project's clock and port checks use the kit's cell Liberty (revision 0.1.4),
  and sign-off and the hand-off check the flow platform's copy (revision 0.1.3); on the release 1.0
  databases the kit's revision timed the hand-off 0.06 to 0.17 ns slower in setup;
- the hold ECO stops at its round limit of three, not on a clean round;
- the plain-`sta` check of the hand-off compares the worst slack of each mode and corner, so a wrong
  arrival figure shows only where a port path is the worst; one comparison of every endpoint against
  sign-off's timing, made by hand on the release 1.0 hand-off, agreed within 0.05 ps, and is not part of
  the check;
- the `reset_release` run keeps every release more than 1 ns from a clock edge, so a release inside a
  synchroniser's recovery or removal window is not simulated;
- `flow/hold_correlation.tcl` also times scan data pins in functional mode.
- the kit's density rules were not checked on either GDS (sign-off's drc notes `density was not checked`);
  the GDS holds filler cells but no metal or active density fill, which is left to the top level.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, `signoff --only lock,design,bench,coverage,mutants`, four-state check, the proof of mutant 21, synthesis to global placement with its checks, floorplan check and `signoff --early` |
| `make place` | synthesis, floorplan, power grid, scan, global and detailed placement, into `build/flow/` |
| `make route eco gds views` | clock trees, routing, the hold ECO on the extracted block, fill, GDS and the hand-off views |
| `make eco-gds eco-views` | the report-pin ECO on the routed base, into `build/flow/reacq_eco/` |
| `make -j3 signoff` | everything above from a clean checkout, then the `signoff` command on both configurations, the kit's extra DRC rules on both GDS files, the combiner proofs and the project's clock, port, scan, floorplan, four-state, clock-tree identity and disturbance checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `signoff run signoff/reacq.toml --release` | the release bars, after a recorded run (likewise `reacq_eco.toml`) |
| `make handoff` | the hand-off of both revisions into `build/handoff/`, with the plain SDC and its check in `sta` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py --taps 24 --out tests/cases` | regenerates the test cases from the model |

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off),
Yosys with read_slang and ABC, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and `patch`, the IHP
SG13G2 kit in `$PDK_ROOT`, and Python 3.11 with numpy and pytest. `build/` may be a link to a cache
folder; nothing under it is committed. The release run took 2 h 43 min (06:18 to 09:01) on 8 threads and 15 cores, the ECO, its sign-off and the
extra DRC rules included; `--release` on both revisions and `make handoff` ran beside its last 50 min
and ended by 09:02.

## Documents

- `doc/plan.rst`: the specification, with the signal processing, clocks, budgets, memories and floorplan.
- `doc/interface.rst`: ports, registers, descriptor and report formats, resets and ordering.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the top level provides around the block, for both revisions.
- `runs/`: the run records.
