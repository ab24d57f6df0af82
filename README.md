# reacq: Galileo E1 assisted reacquisition engine

`reacq` re-finds Galileo E1 satellites inside the narrow code and Doppler window that network aiding
supplies. Twelve search windows share one correlator of 24 taps at quarter-chip spacing over 2-bit
samples at 8.184 Msps. The engine wipes off the E1C secondary code or the aided E1B symbols, integrates
four frequency bins coherently and then non-coherently, and reports a ranked top eight per window with
sub-tap interpolation. It is one flat block in IHP SG13G2 at 117.5 MHz, with eight SRAM macros.

![Placed block](runs/placement-scan.png)

The block is **not signed off**. It is placed with scan in; a first routed block, taken from the placement
before scan, has been through the sign-off in part. The tables below say what has been measured and where.

## Targets and results

Placement figures with scan come from commit `0b3d6d7` (placement with scan, run 2), the first routed block from commit `82b40be` run on the placement of `1740d32`; the testbench, coverage and mutant figures from commit `142cfbf`. Records are in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns) | met at placement with scan (0.000 ns); -0.374 ns with global-route parasitics | placement with scan, run 2 |
| Sample and fabric clocks | 8.184 MHz, 50 MHz | met at placement (+54.57 ns, +7.17 ns, before scan) | placement trial, run 3 |
| Outline | 4:1 at 52% starting utilization | 3,832 x 958 um die, 51.99% | placement trial, run 3 |
| Band utilization, every 500 um stretch | at most 60% | at most 51.6% | placement with scan, run 2 |
| Scan | eight chains in their domains | 6 x 1,562 (one 1,563) core, 174 fabric, 43 sample; shift simulation passes | placement with scan, run 2 |
| Stream ports at the ECO's 55% budget | slack not negative | +0.468 ns worst (rpt_ready) | placement with scan, run 2 |
| Size | about 33,000 cells | 34,307 cells at 24 taps (area mapping) | first synthesis |
| Spare cycles, twelve windows | at least 16% | 16.38% | testbench workload |
| Overruns in the workload | 0 | 0 | testbench workload |
| Testbench runs | all pass | 11 of 11 | signoff `--only bench` |
| Coverage, lines and branches | 90% | passes | signoff `--only coverage` |
| Mutants caught | 85% of all, 70% of control | 93% (28 of 30), 95% (19 of 20) | signoff `--only mutants` |
| Core clock insertion and skew | 2.55 to 2.85 ns, at most 0.6 ns | 2.635 ns, 0.421 ns (no scan); 3.133 ns, 0.409 ns at the clock stage with scan | first routed block |
| Setup after routing, func, slow | not negative | +0.489 ns (no scan) | first routed block |
| Hold after routing, fast | not negative | -0.141 ns on record_ram0's inputs (no scan) | first routed block |
| Router violations, overflow | 0 | 0, 0 | first routed block |
| Static IR drop per rail | at most 3% | 0.07% VDD, 0.06% VSS | first routed block |
| DRC, LVS | clean | main rules 0 markers, LVS clean; extra rules not finished | first routed block |
| Antennas | none | 2 nets (ratios 316 and 234) | first routed block |

## Status

Closed: the specification and its review table, the reference model and its cases, the full RTL, the
testbench with every run passing, coverage and mutants, the constraints of both modes, scan insertion
with its shift simulation, and the flow from synthesis to detailed placement with timing met at placement.

Open: the routed block with scan (its clock tree is 0.28 ns too long), hold into record_ram0, two
antenna nets, the full sign-off run on one database, and the ECO. Every known miss is listed in
`signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, `signoff --only lock,design,bench,coverage,mutants`, four-state check, synthesis to global placement with its checks, floorplan check and `signoff --early` |
| `make place` | synthesis, floorplan, power grid, scan, global and detailed placement, into `build/flow/` |
| `make route gds views` | clock tree, routing, fill, GDS and the hand-off views |
| `make signoff` | the `signoff` command on the routed database, with the project's clock, port and scan checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py --taps 24 --out tests/cases` | regenerates the test cases from the model |

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and Python 3.11 with numpy and pytest. `build/` may be a link to a cache folder; nothing
under it is committed.

## Documents

- `doc/plan.rst`: the specification, with the signal processing, clocks, budgets, memories and floorplan.
- `doc/interface.rst`: ports, registers, descriptor and report formats, resets and ordering.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the top level provides around the block.
- `runs/`: the run records.
