# Gimpo-RAKE

Gimpo-RAKE is the HSDPA rake demodulator of a WCDMA handset modem, with enhanced serving-cell change.
It demodulates the serving cell and the target cell of a change at once (three fingers per cell, an
accumulator file, a pilot unit, two maximal-ratio combiners and a handover sequencer) and hands the
serving cell's HS-SCCH and HS-PDSCH symbols, HARQ status, TPC and CQI to the decoder chain. It is one
flat hard macro on IHP SG13G2 with seven SRAM macros, built for 138.24 MHz (7.234 ns) at the slow
corner with on-chip variation.

![Routed design](runs/layout_routed.png)

The routed design of run r07 (all metal layers; the seven macros are the striped blocks on the east
side and in the south-west, the PLL keep-out is the empty north-west corner).
[runs/layout_placed.png](runs/layout_placed.png) shows the same run placed, flip-flops coloured by
unit: blue and teal the fingers of cells 0 and 1, red the accumulator file, orange the pilot unit,
purple the combiners, green the sequencer.

The behaviour is defined in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the findings of the plan's reviews in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures of the sign-off run are from `signoff run` on run r07 (flow commit 7ff8760, RTL a457257),
in five parts side by side, and its timing checks again with the shift-mode constraints of this
commit (build/signoff/full_*). Flow figures name their report.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, all twelve runs | pass | pass; 512 symbol cycles | sign-off of r07 |
| Gate-level simulation, synthesized and final netlists | pass | 24 of 24 runs pass (three random starts and all ones each) | sign-off of r07 |
| Throughput (symbol_cycles) | at most 576 cycles | 512 | sign-off of r07 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off of r07 |
| Line and branch coverage | 90% | 99.6% lines, 98.8% branches | sign-off of r07 |
| Cells at first synthesis (FINGERS = 3) | nearest 31,000 | 39,972 | runs/synthesis.rst, 74ff6eb |
| Cells now (flow synthesis) | | 48,305 standard cells (45,839 logic, 10,809 flip-flops) besides the seven macros; 61,337 placed after the tree, repair and diodes | sign-off of r07 |
| Outline | 3:2 at 53% starting utilization | 2,247.84 x 1,498.56 um, 53.1%; 57.0% after routing | sign-off of r07 |
| Setup at the slow corner | met | -1.810 ns, 1,354 endpoints, TNS -1,184 ns | sign-off of r07 |
| Setup at the typical and fast corners | met | +1.753 ns and +2.502 ns | sign-off of r07 |
| Hold, functional mode | met | +0.301 ns slow, +0.102 ns typical, -0.027 ns fast (one endpoint) | sign-off of r07 |
| Hold, shift mode | met | -0.049 ns fast on two scan-input paths; slow and typical met | sign-off timing rerun of r07 |
| acc_loop slack | positive at both corners | -1.511 ns slow, +3.493 ns fast (flow's extracted SPEF); -1.779 ns slow in sign-off | r07, 7ff8760 |
| Clock skew and insertion (own report) | | core clock 0.89 ns skew, 2.72 ns mean insertion at the slow corner (extracted) | r07 final.clock.rpt |
| Macro clock lead | about 0.8 ns | 0.70 to 0.79 ns at the slow corner after the tree | r07 8_cts.clock.rpt |
| Global route overflow | none | none, first pass | r07 |
| Detailed routing, routing check | no violation | 0 router violations; routing check pass | r07 |
| Antenna | none | 4 nets over the ratio (213.7 to 279.2 against 200) | sign-off of r07 |
| Electrical | within Liberty and SDC limits | 7 slew, 12 capacitance and 1 fanout misses at the slow corner | sign-off of r07 |
| Power on the workload, IR drop | 3% per rail | 91.4 mW; 0.22% (2.6 mV) from the feed points | sign-off of r07 |
| Placement, macros, grid, structure, crossings, equiv, size, SDC, corners, parasitics, clocks | pass | pass | sign-off of r07 |
| RTL against the final netlist (rtl) | pass | fails: 2,155 registers and 310 macro inputs differ; under diagnosis | sign-off of r07 |
| LVS | clean | pass (the kit's memories as black boxes) | sign-off of r07 |
| DRC | clean | pass: 0 errors in 862 rules of the kit's deck (81 minutes at seven parts side by side); the memories are black boxes and density is not checked, as the tool notes | sign-off DRC run of r07 (build/signoff/drc_r07) |
| Scan shift, four-state reset, outline | pass | pass on the final netlist and database | `check-scan`, `check-reset-x`, `check-outline`, r07 |

The block is not signed off. The full design is routed clean to the GDS and has been through
`signoff run` in both modes, DRC included; every miss is in `signoff/pending` with its figure and cause, and the
project's own misses under keys without a colon. The slow-corner setup miss sits in the accumulator
file's loop and its gated entry clocks; the run records in runs/ give the diagnosis and the next
steps. No `signoff` result has been found wrong so far, so no row is a `tool:` row.

## RTL freeze

The RTL is frozen at commit a457257 with FINGERS = 3: 48,312 cells after synthesis (45,846 logic
cells, 10,809 flip-flops), die 2,247.84 x 1,498.56 um at 53.1% starting utilization, core margin
10.08 um, keep-out 449.57 x 374.64 um in the north-west corner. Later RTL changes need a reason from a
report, a review finding or a failing test. None of the misses of runs r06 and r07 has called for an
RTL change so far; the rtl check's misses are read so far as synthesis merging unreset registers.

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
