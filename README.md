# Gimpo-RAKE

Gimpo-RAKE is the HSDPA rake demodulator of a WCDMA handset modem, with enhanced serving-cell change.
It demodulates the serving cell and the target cell of a change at once (three fingers per cell, an
accumulator file, a pilot unit, two maximal-ratio combiners and a handover sequencer) and hands the
serving cell's HS-SCCH and HS-PDSCH symbols, HARQ status, TPC and CQI to the decoder chain. It is one
flat hard macro on IHP SG13G2 with seven SRAM macros, built for 138.24 MHz (7.234 ns) at the slow
corner with on-chip variation.

![Routed design](runs/layout_routed.png)

The routed design of run r08 (all metal layers; the seven macros are the striped blocks on the east
side and in the south-west, the PLL keep-out is the empty north-west corner).
[runs/layout_placed.png](runs/layout_placed.png) shows its placement (that of run r07, which r08 reuses), flip-flops coloured by
unit: blue and teal the fingers of cells 0 and 1, red the accumulator file, orange the pilot unit,
purple the combiners, green the sequencer.

The behaviour is defined in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the findings of the plan's reviews in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures of the sign-off run are from `signoff run` on run r08 (flow commits e710093, 49caa46 and
e657477, RTL a457257), in six parts side by side (build/signoff/r08_*). Flow figures name their
report.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, all twelve runs | pass | pass; 512 symbol cycles | sign-off of r08 |
| Gate-level simulation, synthesized and final netlists | pass | 24 of 24 runs pass (three random starts and all ones each) | sign-off of r08 |
| Throughput (symbol_cycles) | at most 576 cycles | 512 | sign-off of r08 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off of r08 |
| Line and branch coverage | 90% | 99.6% lines, 98.8% branches | sign-off of r08 |
| Cells at first synthesis (FINGERS = 3) | nearest 31,000 | 39,972 | runs/synthesis.rst, 74ff6eb |
| Cells now (flow synthesis) | | 48,305 standard cells (45,839 logic, 10,809 flip-flops) besides the seven macros; 60,250 placed after the tree, repair, ECO and diodes | sign-off of r08, final.rpt |
| Outline | 3:2 at 53% starting utilization | 2,247.84 x 1,498.56 um, 53.1%; 56.0% after routing | sign-off of r08 |
| Setup at the slow corner | met | -0.953 ns, 720 endpoints, TNS -322.3 ns (r07: -1.810 ns) | sign-off of r08 |
| Setup at the typical and fast corners | met | +2.212 ns and +2.574 ns | sign-off of r08 |
| Hold, functional mode | met | +0.284 ns slow, +0.153 ns typical, +0.072 ns fast | sign-off of r08 |
| Hold, shift mode | met | +0.284 ns slow, +0.153 ns typical, +0.072 ns fast | sign-off of r08 |
| acc_loop slack | positive at both corners | -0.779 ns slow, +3.993 ns fast (flow's extracted SPEF); -0.598 ns slow in sign-off | r08 final.rpt |
| Clock skew and insertion (own report) | | core clock 0.53 ns skew, 2.77 ns mean insertion at the slow corner (extracted) | r08 final.clock.rpt |
| Macro clock lead | about 0.8 ns | 0.79 to 0.91 ns at the slow corner (extracted) | r08 check_final.log |
| Global route overflow | none | none, first pass | r08 |
| Detailed routing, routing check | no violation | 0 router violations after routing and both ECO rounds; routing check pass | r08 |
| Antenna | none | pass | sign-off of r08 |
| Electrical | within Liberty and SDC limits | 3 slew (macro inputs), 12 capacitance and 1 fanout (the ring clock's root buffer) misses at the slow corner, 1 capacitance at typical | sign-off of r08 |
| Power on the workload, IR drop | 3% per rail | 91.2 mW (43.3 mW of it in the clock); 0.22% (2.6 mV) from the feed points | sign-off of r08 |
| Structure | no undriven pin | 3 dummy clock loads left with undriven inputs by the tree stage | sign-off of r08 |
| Placement, macros, grid, routing, crossings, equiv, size, SDC, corners, parasitics, clocks, constrained, exceptions, LVS, DRC | pass | pass | sign-off of r08 |
| RTL against the final netlist (rtl) | pass | fails: 2,154 registers and 310 macro inputs differ; causes found (state machines recoded and registers merged by synthesis), fix measured on scratch syntheses only | sign-off of r08 |
| LVS | clean | pass (the kit's memories as black boxes) | sign-off of r08 |
| DRC | clean | pass: 0 errors in the kit's deck (76 minutes at seven parts side by side); the memories are black boxes and density is not checked, as the tool notes | sign-off of r08 |
| Scan shift, four-state reset, outline | pass | pass on the final netlist and database | `check-scan`, `check-reset-x`, `check-outline`, r08 |

The block is not signed off. The full design is routed clean to the GDS and has been through
`signoff run` in both modes; every miss is in `signoff/pending` with its figure and cause, and the
project's own misses under keys without a colon. The slow-corner setup miss sits in the accumulator
file's read, add and saturation, whose data path on the routed layout is about 0.8 ns longer than the
period allows; the run records in runs/ give the diagnosis and the next steps. No `signoff` result has
been found wrong so far, so no row is a `tool:` row.

## RTL freeze

The RTL is frozen at commit a457257 with FINGERS = 3: 48,312 cells after synthesis (45,846 logic
cells, 10,809 flip-flops), die 2,247.84 x 1,498.56 um at 53.1% starting utilization, core margin
10.08 um, keep-out 449.57 x 374.64 um in the north-west corner. Later RTL changes need a reason from a
report, a review finding or a failing test. None of the misses of runs r06 to r08 has called for an
RTL change so far; the rtl check's misses trace to synthesis (recoded state machines and merged
registers), not to the RTL.

## What is needed

- `signoff`, the machine's sign-off command, which judges the bench, coverage, mutants, timing, layout
  and decks. Only its SIGNOFF PASS signs the block off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11
  with pytest.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (standard cells and the
  RM_IHPSG13_1P_256x64_c2_bm_bist and RM_IHPSG13_1P_256x32_c2_bm_bist memories).

## Checks of the project's own

The requirements ask for a few checks that `signoff` does not make. They run on the final layout with
`make own-checks`, and each has a target that shows it failing on a damaged input.

| Check | Target | Fails on |
|---|---|---|
| Scan shift through every chain | `check-scan`, `check-scan-bad` | a chain that cannot be traced, has the wrong length or clock, or does not shift a pseudo-random pattern through in Icarus |
| Four-state reset | `check-reset-x`, `check-reset-x-bad` | any output unknown after both resets, from an all-unknown start in Icarus |
| Accumulator loop at both corners, clock insertion and skew, macro clock lead | `check-final`, `check-final-bad` | negative acc_loop slack at either corner, a missing figure, or a macro clock lead outside 0.8 +/- 0.3 ns |
| Outline, keep-out, macros, pins, scan chains and utilization | `check-outline` | any departure from the floorplan of the specification |

The block is flat, so flat timing across a hierarchy, which the requirements name for partitioned
designs, has nothing to judge here.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, case check, bench, coverage, mutants, flow through placement, floorplan check, early sign-off |
| `make cases` | regenerates tests/cases from the reference model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | the reference model's own tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow, one script per stage, databases in build/flow |
| `make cts`, `make route`, `make eco`, `make final` | clock tree and its repair, global and detailed routing, the timing and electrical repair on the extracted routed database with its incremental routing and antenna rounds, and the final database, netlist, DEF, SPEF at both corners and GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make feed-points` | regenerates signoff/feed_points.toml, the IR-drop feed points, from the power grid |
| `make own-checks` | the project's own checks of the final layout and their failing demonstrations: outline and scan chains (`check-outline`), accumulator loop slack at both corners and clock arrivals (`check-final`), scan shift simulation through every chain (`check-scan`), four-state reset simulation in Icarus (`check-reset-x`) |
| `make signoff` | rebuilds everything to the GDS, runs the project's own checks, then every check of `signoff` |

Stages are rebuilt when the contents of their scripts or sources change, not their dates, so a fresh
checkout reuses a build folder whose inputs are the same.

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level bench |
| model/ | the bit-exact Python reference model and the case generator |
| tests/cases/ | generated cases (stimulus and expected records), committed with their generator |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | the table of runs, run records, the layout picture and report excerpts |
