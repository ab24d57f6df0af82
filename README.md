# reacq: Galileo E1 assisted reacquisition engine

`reacq` re-finds Galileo E1 satellites inside the narrow code and Doppler window that network aiding
supplies. Twelve search windows share one correlator of 24 taps at quarter-chip spacing over 2-bit
samples at 8.184 Msps. The engine wipes off the E1C secondary code or the aided E1B symbols, integrates
four frequency bins coherently and then non-coherently, and reports a ranked top eight per window with
sub-tap interpolation. It is one flat block in IHP SG13G2 at 117.5 MHz, with eight SRAM macros.

![Routed block](runs/signoff-full.png)

The block is **not signed off**. The first full `make signoff` from a clean checkout has run. The block
is routed with scan, and its GDS passes DRC and LVS. The command's verdict was SIGNOFF FAIL: two of its
failures were rows of the pending list under which nothing failed, since removed, and the others are the
capacitance of seven SRAM read-data pins and 0.010 ns of hold at two SRAM data pins. The project's port
check misses the ECO's 55% budget on `rpt_ready`. Every miss stands in `signoff/pending` with its figure.

**RTL freeze** is declared at commit `a6da388`: the RTL in `rtl/` has not changed since. A later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Layout figures come from the full sign-off run (runs/signoff-full.rst) of commit `c1d3f5c`, and the
testbench, coverage and mutant figures from the same run. The size row comes from the first synthesis.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns) | met, +0.298 ns (func, extracted) | full sign-off |
| Hold, every corner and mode | not negative | -0.010 ns at the fast corner, 2 endpoints into u_record_ram0 | full sign-off |
| Core clock insertion and skew, slow corner | 2.55 to 2.85 ns, at most 0.6 ns | 2.639 ns, 0.506 ns | full sign-off, clock check |
| Sample and fabric clock insertion | as the core clock | 2.652 ns and 2.723 ns, skew 0.023 and 0.022 ns | full sign-off, clock check |
| Outline | 4:1 at 52% starting utilization | 3,832 x 958 um die, 52.08% | full sign-off |
| Band utilization, every 500 um stretch | at most 60% | not measured on this run; at most 51.6% at the placement with scan (runs/placement-scan.rst, run 2) | full sign-off |
| Scan | eight chains in their domains | 6 x 1,564 or 1,565 core, 174 fabric, 43 sample; shift simulation passes on all eight | full sign-off |
| Stream ports at the ECO's 55% budget | slack not negative | report inputs -0.812 ns (rpt_ready); aiding +1.980 ns, report outputs +2.521 ns | full sign-off, port check |
| Slew, capacitance, fanout | within Liberty's limits | 7 SRAM read-data pins over 64 fF (worst 85.64 fF) | full sign-off |
| Router violations, overflow | 0 | 0, 0 | full sign-off |
| Antennas | none | none | full sign-off |
| Static IR drop per rail | at most 3% | 0.066% VDD, 0.104% VSS | full sign-off |
| DRC, LVS | clean | clean (the kit's main and back-end rules; extra rules not run) | full sign-off |
| Size | about 33,000 cells | 34,307 cells at 24 taps (area mapping) | first synthesis |
| Spare cycles, twelve windows | at least 16% | 16.38% | full sign-off, bench |
| Overruns in the workload | 0 | 0 | full sign-off, bench |
| Testbench runs | all pass | 11 of 11 (16 of 16 items) | full sign-off, bench |
| Coverage, lines and branches | 90% | 97.69% of lines, 96.40% of branches | full sign-off, coverage |
| Mutants caught | 85% of all, 70% of control | 93% (28 of 30), 95% (19 of 20) | full sign-off, mutants |

## Status

Closed: the specification and its review table, the reference model and its cases, the RTL (frozen),
the testbench with every run passing, coverage and mutants in CI, the constraints of both modes, scan
with its shift simulation, three clock trees at 2.7 ns, routing with no violation, overflow or antenna,
a hold ECO on the extracted routed block, fill, GDS, the hand-off views at three corners, DRC, LVS and IR
drop.

Open: the capacitance of seven SRAM read-data pins (worst 85.64 fF against 64 fF), hold at two u_record_ram0 data pins (-0.010 ns, fast corner), and the report port's input path at the ECO's 55% budget (-0.812 ns, where the routing stage's hold repair put a 0.62 ns delay cell behind `rpt_ready`). The ECO of the report pins has not started. Every known miss is listed in
`signoff/pending`.

The kit's extra DRC rules are left out of every run (`[decks] extra_rules = false`), as a release run of
a block this size leaves them out; on this die they ran single-threaded for over an hour without ending.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, `signoff --only lock,design,bench,coverage,mutants`, four-state check, synthesis to global placement with its checks, floorplan check and `signoff --early` |
| `make place` | synthesis, floorplan, power grid, scan, global and detailed placement, into `build/flow/` |
| `make route eco gds views` | clock trees, routing, the hold ECO on the extracted block, fill, GDS and the hand-off views |
| `make signoff` | everything above from a clean checkout, then the `signoff` command and the project's clock, port, scan and four-state checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py --taps 24 --out tests/cases` | regenerates the test cases from the model |

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and Python 3.11 with numpy and pytest. `build/` may be a link to a cache folder; nothing
under it is committed. A full `make signoff` took 2 h 36 min on 8 threads.

## Documents

- `doc/plan.rst`: the specification, with the signal processing, clocks, budgets, memories and floorplan.
- `doc/interface.rst`: ports, registers, descriptor and report formats, resets and ordering.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the top level provides around the block.
- `runs/`: the run records.
