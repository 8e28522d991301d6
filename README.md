# Gimpo-RAKE

Gimpo-RAKE is the HSDPA rake demodulator of a WCDMA handset modem, with enhanced serving-cell change.
It demodulates the serving cell and the target cell of a change at once (three fingers per cell, an
accumulator file, a pilot unit, two maximal-ratio combiners and a handover sequencer) and hands the
serving cell's HS-SCCH and HS-PDSCH symbols, HARQ status, TPC and CQI to the decoder chain. It is one
flat hard macro on IHP SG13G2 with seven SRAM macros, built for 138.24 MHz (7.234 ns) at the slow
corner with on-chip variation.

![Placed design](runs/layout_placed.png)

The placed design of run r06: flip-flops coloured by unit, blue and teal the fingers of cells 0 and 1,
red the accumulator file, orange the pilot unit, purple the combiners, green the sequencer; the seven
macros are hatched and the PLL keep-out is the empty north-west corner. The accumulator file is packed
into one mass at the south of its planned array by a fault in the array script (runs/r06).

The behaviour is defined in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the findings of the plan's reviews in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench, all twelve runs | pass | pass | `signoff run --only ...bench`, f28fd42 |
| Gate-level simulation of the synthesized netlist | pass | all twelve runs pass from three random starts and from all ones | `signoff run --only gatesim` on the netlist of r06 |
| Throughput (symbol_cycles) | at most 576 cycles | 512 | bench run `workload`, 38c6273 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff run --only ...mutants`, f28fd42 |
| Line and branch coverage | 90% | 99.6% lines, 98.8% branches | `signoff run --only ...coverage`, f28fd42 |
| Cells at first synthesis (FINGERS = 3) | nearest 31,000 | 39,972 | runs/synthesis.rst, 74ff6eb |
| Cells now (flow synthesis) | | 48,312, of which 45,846 logic and 10,809 flip-flops | r06, a457257 |
| Outline | 3:2 at 53% starting utilization | 2,247.84 x 1,498.56 um, 53.1% | r06, a457257 |
| Setup at the slow corner, placed | | -0.006 ns (TNS -0.03 ns) | r06, 017766f |
| Setup at the slow corner, after the tree | | -0.728 ns (TNS -122.7 ns) | r06, 017766f |
| Setup at the slow corner, global route | met | -4.972 ns (TNS -5,520 ns) | r06, 017766f |
| Hold at the fast corner, global route | met | -0.158 ns (TNS -0.25 ns) | r06, 017766f |
| acc_loop slack | positive at both corners | +0.229 ns placed; -0.549 ns after the tree; -4.972 ns at global route (slow) | r06, 017766f |
| Clock skew and insertion (own report) | | core clock 0.71 ns skew, 3.18 ns mean insertion at the slow corner | r06, 017766f |
| Macro clock lead | about 0.8 ns | 0.67 to 0.87 ns at the slow corner | r06, 017766f |
| Global route overflow | none | none after 25 rounds | r06, 017766f |
| Scan shift, four-state reset | pass | pass on the netlist after the tree | `check-scan`, `check-reset-x`, 017766f |
| Detailed routing | no violation | 10 violations after iteration 5 of the first route, which was stopped; the rerun capped at six iterations did not finish in the session | r06, df855b3 |
| GDS, DRC, LVS, IR drop, sign-off timing | clean | not run on a routed database yet | |

The block is not signed off. The first full pass has reached detailed routing; its GDS and the full
`signoff run` in both modes are still to come, so the pending list does not yet give the violations
by class. Figures before routing use placement or global-route parasitics; the SRAM views are the
kit's Liberty at the slow and fast corners. What is open is listed in `signoff/pending` and in runs/.

## RTL freeze

The RTL is frozen at commit a457257 with FINGERS = 3: 48,312 cells after synthesis (45,846 logic
cells, 10,809 flip-flops), die 2,247.84 x 1,498.56 um at 53.1% starting utilization, core margin
10.08 um, keep-out 449.57 x 374.64 um in the north-west corner. Later RTL changes need a reason from a
report, a review finding or a failing test. The misses of the first full pass lie in placement and
the clock tree, and none of them has called for an RTL change so far.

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
| `make cts`, `make route`, `make final` | clock tree and its repair, global and detailed routing, and the final database, netlist, DEF, SPEF and GDS |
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
