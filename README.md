# reacq: Galileo E1 assisted reacquisition engine

`reacq` re-finds Galileo E1 satellites inside the narrow code and Doppler window that network aiding
supplies. Twelve search windows share one correlator of 24 taps at quarter-chip spacing over 2-bit
samples at 8.184 Msps. The engine wipes off the E1C secondary code or the aided E1B symbols, integrates
four frequency bins coherently and then non-coherently, and reports a ranked top eight per window with
sub-tap interpolation. It is one flat block in IHP SG13G2 at 117.5 MHz, with eight SRAM macros, and it
ships in two revisions: the base, and the report-pin ECO, which moves the report stream to the east edge.

![Routed block](runs/release.png)

**Release 1.0** is the commit that records the release run (runs/release.rst): one `make -j2 signoff`
call on a clean clone of commit `1a5754c` with an empty build folder, which rebuilt the base and the
report-pin ECO to GDS, ran the `signoff` command on both and ran every project check.

**Both revisions are signed off: SIGNOFF PASS for `reacq` and for `reacq_eco`.** In the release run
itself the command gave SIGNOFF FAIL on both, each on one item: the pending slew row of the closure run
had nothing under it any more (the run reads no pin over a slew limit at any corner), and the command
fails a pending row that covers nothing. The rows were removed at commit `c9f3e3a`, and the command was
run again on the same build folder and databases: `SIGNOFF PASS reacq: 29 passed` and `SIGNOFF PASS
reacq_eco: 30 passed`. `signoff/pending` is empty. Every project check passed in the run: clock, port
at 40% and 55%, scan, four-state, floorplan, clock-tree identity and disturbance.

**RTL freeze** is declared at commit `a6da388`: the RTL in `rtl/` has not changed since. A later RTL change
needs a reason from a report, a review or a failing test.

## Base: targets and results

Every figure comes from the release run (runs/release.rst) at commit `1a5754c`, except the size row's
first figure, which comes from the first synthesis.

| Target | Required | Measured | Source in the release run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns) | met, +0.572 ns (func, extracted; SRAM read path) | sign-off |
| Hold, every corner and mode | not negative | +0.062 ns (fast) | sign-off |
| Core clock insertion and skew, slow corner | 2.7 ns (2.55 to 2.85 ns), at most 0.6 ns | 2.678 ns, 0.433 ns extracted; 2.683 ns, 0.388 ns at the clock stage | clock check |
| Sample and fabric clock insertion | as the core clock | 2.749 ns and 2.756 ns, skew 0.023 and 0.031 ns (extracted) | clock check |
| Outline | 4:1 at 52% starting utilization; die 3,600,000 to 3,700,000 um2 | 3,832 x 958 um (3,671,056 um2), 52.08% | sign-off goals, floorplan check |
| Band utilization, every 500 um stretch | at most 60% | 56.7% on the routed base (560 to 1,060 um) | floorplan check |
| Scan | eight chains in their domains | 6 x 1,564 or 1,565 core, 174 fabric, 43 sample; shift simulation passes on all eight | floorplan and scan checks |
| Stream ports, 40% and 55% | slack not negative | 40%: +1.618 ns worst; 55%: +0.341 ns worst (both report inputs) | port check |
| Slew, capacitance, fanout | within Liberty's limits | no pin over at any corner; SRAM read data at most 13.23 fF of 64 fF | sign-off |
| Router violations, overflow | 0 | 0, 0 | sign-off, global route |
| Antennas | none | none | sign-off |
| Static IR drop per rail | at most 3% | 0.0875% | sign-off |
| DRC, LVS | clean | clean (the kit's main and back-end rules; extra rules not run) | sign-off |
| Size | about 33,000 cells | 34,307 cells at 24 taps (area mapping, first synthesis); 44,606 logic cells, 59,877 placed | sign-off |
| Spare cycles, twelve windows | at least 16% | 16.38% | bench |
| Overruns in the workload | 0 | 0 | bench |
| Testbench runs | all pass | 11 of 11 (16 of 16 items) | bench |
| Coverage, lines and branches | 90% | 98.33% of lines, 96.93% of branches | coverage |
| Mutants caught | 85% of all, 70% of control | 93.3% (28 of 30), 100% (20 of 20) | mutants |
| Power in the workload | not bounded | 40.08 mW at typical | sign-off |

## Report-pin ECO: targets and results

From the same run (runs/release.rst), on the base's routed database.

| Target | Required | Measured | Source in the release run |
|---|---|---|---|
| Report stream on the east edge, every other pin unchanged | as stated | 66 pins on the east edge (Metal3, 1.68 um pitch); the other 186 pins unchanged | floorplan check, sign-off frozen |
| Stream ports at 55% | slack not negative | aiding +1.770 / +2.372 ns, report +0.055 / +2.044 ns (inputs / outputs) | port check |
| Clock trees | identical to the base | identical on all three clocks | clock-tree identity script, sign-off frozen |
| Disturbance | at most 3% of instances | 75 of 59,885 (0.13%): 9 added, 47 resized, 19 moved | disturbance script |
| SRAMs and outline | frozen | unchanged | disturbance script, sign-off frozen |
| New flops on existing leaves and chains | as stated | no flop added; shift simulation passes on all eight chains | scan check |
| Setup and hold at 55% | not negative | +0.101 ns (`rpt_ready` to `rpt_data[8]`, slow), +0.062 ns (fast) | sign-off |
| Equivalence with the RTL and the netlist | proved | passes | sign-off |
| DRC, LVS, IR drop | as the base | clean, clean, 0.0875% | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (second run of the command, above) | sign-off |

## Exit criteria

1. The base signs off at the base budgets: **holds.** SIGNOFF PASS, and every project check passes.
2. The ECO signs off at the final budgets and pins, with the clock tree identical and the disturbance
   within 3%: **holds.** SIGNOFF PASS, identical trees, 0.13%.
3. The sustained workload keeps twelve windows in real time with 16% spare: **holds**, 16.38% with 0
   overruns.

The SIGNOFF PASS of both comes from the second run of the command on the release run's databases, after
the stale pending rows were removed; the release run's own verdicts are SIGNOFF FAIL on those rows alone.

## Status

Closed: the specification and its review table, the reference model and its cases, the RTL (frozen),
the testbench with every run passing, coverage and mutants at their targets, the constraints of both
modes, scan with its shift simulation, three clock trees centred on 2.7 ns, routing with no violation,
overflow or antenna, the hold ECO on the extracted block, slew and the SRAM read-data loads, the band's
60% cap, the stream ports at 40% and 55%, the report-pin ECO with its own configuration and scripts, GDS,
views and hand-off of both revisions (`make handoff` ran after the release run), DRC, LVS and IR drop.

Open or thin, none on the pending list:
- two surviving mutants: the fabric reset's copy into the core domain, whose effect the interface does
  not specify, and peak_search `pick`, argued equivalent; the mutant score is 93.3% against 85%;
- the ECO's report input path at 55% has +0.101 ns under sign-off and +0.055 ns in the port check;
- the hold ECO stops at its round limit of three, not on a clean round;
- the hand-off SDCs source the sign-off command's own SDC helper (`at_mean_arrival`), so a top level
  without it cannot read them as they are;
- `signoff run --release` has not been run.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, `signoff --only lock,design,bench,coverage,mutants`, four-state check, synthesis to global placement with its checks, floorplan check and `signoff --early` |
| `make place` | synthesis, floorplan, power grid, scan, global and detailed placement, into `build/flow/` |
| `make route eco gds views` | clock trees, routing, the hold ECO on the extracted block, fill, GDS and the hand-off views |
| `make eco-gds eco-views` | the report-pin ECO on the routed base, into `build/flow/reacq_eco/` |
| `make -j2 signoff` | everything above from a clean checkout, then the `signoff` command on both configurations and the project's clock, port, scan, floorplan, four-state, clock-tree identity and disturbance checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off of both revisions into `build/handoff/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py --taps 24 --out tests/cases` | regenerates the test cases from the model |

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and Python 3.11 with numpy and pytest. `build/` may be a link to a cache folder; nothing
under it is committed. The release run took about 4 h on 8 threads, the ECO and its sign-off included.

## Documents

- `doc/plan.rst`: the specification, with the signal processing, clocks, budgets, memories and floorplan.
- `doc/interface.rst`: ports, registers, descriptor and report formats, resets and ordering.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the top level provides around the block, for both revisions.
- `runs/`: the run records.
