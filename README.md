# Gimpo-RAKE

Gimpo-RAKE is the HSDPA rake demodulator of a WCDMA handset modem, with enhanced serving-cell change.
It demodulates the serving cell and the target cell of a change at once (three fingers per cell, an
accumulator file, a pilot unit, two maximal-ratio combiners and a handover sequencer) and hands the
serving cell's HS-SCCH and HS-PDSCH symbols, HARQ status, TPC and CQI to the decoder chain. It is one
flat hard macro on IHP SG13G2 with seven SRAM macros, built for 138.24 MHz (7.234 ns) at the slow
corner with on-chip variation.

![Routed design](runs/layout_routed.png)

The routed design of release 1.0 (drawn from r10's GDS; r12's GDS gives the same picture byte for byte; all metal layers; the seven macros are the striped blocks on the east
side and in the south-west, the PLL keep-out is the empty north-west corner).
[runs/layout_placed.png](runs/layout_placed.png) shows the placement of run r09, which r10 keeps but
for 26 buffers; flip-flops coloured by unit: blue and teal the fingers of cells 0 and 1, red the
accumulator file in its fence in the west centre, orange the pilot unit, purple the combiners, green
the sequencer.

The behaviour is defined in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the findings of the reviews in
[doc/design_review.rst](doc/design_review.rst), what chip integration needs in
[doc/integration.rst](doc/integration.rst) and the ECO stages in [doc/eco.rst](doc/eco.rst).

## Targets and results

Every figure below is from run r12, the release run, unless the row names another run: `make signoff
THREADS=8 SIGNOFF_JOBS=14` in a clean checkout of commit 430ab46 with an empty build folder, in one
pass (2 h 12 min), followed by `signoff run signoff/gimpo_rake.toml --release` on its files
(runs/r12_release.rst). Its sign-off figures, worst paths and layout picture equal those of r10 and
r11, whose databases were equal byte for byte; r12's own files could not be compared by `cmp`, since
the earlier build folders were lost between sessions, so runs/r12_digests.txt keeps their digests.
Flow figures name their report; "sign-off" is r12's `signoff run`.

| Target | Limit | Measured | Run, report |
|---|---|---|---|
| Bench, all twelve runs | pass | pass; 512 symbol cycles | r12, sign-off |
| Gate-level simulation, synthesized and final netlists | pass | 24 of 24 runs pass (three random starts and all ones each) | r12, sign-off |
| Throughput (symbol_cycles) | at most 576 cycles | 512 | r12, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | r12, sign-off |
| Line and branch coverage | 90% | 99.6% lines, 98.8% branches | r12, sign-off |
| Cells at first synthesis (FINGERS = 3) | nearest 31,000 | 39,972 | runs/synthesis.rst, 74ff6eb |
| Cells now (flow synthesis) | | 49,134 standard cells (46,679 logic cells by sign-off's count, 11,133 flip-flops) besides the seven macros; 62,608 placed after the tree, repair, ECO, spare cells and diodes | r09 and r12, 1_synth.rpt; r12, final.rpt and sign-off |
| Outline | the frozen die, 2,247.84 x 1,498.56 um | the frozen die; 53.94% starting utilization on it (r09), 60.56% after routing (flow, core less keep-out), 57.6% of the whole core (sign-off) | r12, check-outline, final.rpt, sign-off |
| Setup at the slow corner | met | +0.054 ns in functional mode, +23.697 ns in shift mode | r12, sign-off |
| Setup at the typical and fast corners | met | +2.007 ns and +2.443 ns | r12, sign-off |
| Hold, functional mode | met | +0.232 ns slow, +0.147 ns typical, +0.065 ns fast | r12, sign-off |
| Hold, shift mode | met | +0.263 ns slow, +0.147 ns typical, +0.065 ns fast | r12, sign-off |
| acc_loop slack | positive at both corners | +0.869 ns slow, +4.711 ns fast on the flow's extracted SPEF | r12, final.rpt, check-final |
| Clock skew and insertion | | core clock 0.556 ns skew and 2.684 ns mean arrival at the slow corner (sign-off); 0.584 ns over 11,085 registers in the flow's own extraction | r12, sign-off, check_final.log |
| Macro clock lead | about 0.8 ns | 0.890 to 0.944 ns at the slow corner (extracted) | r12, check_final.log |
| Global route overflow | none | none on any layer (r09's map: runs/r09_congestion.txt) | r12, 9_global_route.log |
| Detailed routing, routing check | no violation | 0 router violations after routing and after every ECO round; routing check pass | r12, sign-off |
| Antenna | none | pass | r12, sign-off |
| Electrical | within Liberty and SDC limits | pass at every corner in both modes: no slew, capacitance or fanout miss (r09: 13 slew and 15 capacitance misses) | r12, sign-off |
| Power on the workload, IR drop | 3% per rail | 103.2 mW (53.1 mW of it in the clock); 0.23% (2.8 mV) on VDD and 0.22% on VSS from the feed points | r12, sign-off |
| Structure, equiv, rtl, crossings, size | pass | pass (rtl: 10,922 of 11,055 registers proved, the rest on random runs; 57 crossings) | r12, sign-off |
| Placement, macros, grid, routing, SDC, corners, parasitics, clocks, constrained, exceptions, goals | pass | pass | r12, sign-off |
| LVS | clean | pass: 170,269 instances, 62,878 nets, 133 ports (the kit's memories as black boxes) | r12, sign-off |
| DRC | clean | pass: 0 errors in the kit's 862 rules (2,096 s in a run of 14 jobs); the memories are black boxes and density is not checked, as the tool notes. The release run ran 590 of them (the tool leaves the extra rules out of a release of over 10,000 cells): 0 errors | r12, sign-off and release run |
| Record | main figures within 2% of runs/signoff.csv | pass, 17 of 17 (runs/signoff.csv recorded from r10 and again from r11, unchanged) | r12, sign-off |
| Scan shift, four-state reset, outline, views | pass | pass: check-scan (9 chains, 11,133 flip-flops), check-reset-x, check-outline and check-outline-bad, check-final, check-views with its four -bad targets | `make own-checks` in `make signoff`, r12 |

r12's sign-off run printed `SIGNOFF PASS gimpo_rake: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults` (`lock` has nothing to compare in a clean checkout without the locked limits
file beside it), and the own checks all passed (runs/r12_signoff.txt). The release run, from the
project's checkout on r12's files, printed `SIGNOFF PASS gimpo_rake: 30 passed; not applicable:
frozen, rebuilt, levels, faults`, with `lock` passing. `frozen`, `rebuilt`, `levels` and `faults`
have nothing to judge in this block.

## Release 1.0

| | |
|---|---|
| Commit | the commit tagged `v1.0`; its flow inputs (RTL, constraints, synthesis and flow scripts, flow/flow.mk, sign-off configuration) are those of commit 430ab46, from which run r12 was built; later commits change only README.md, doc/ and runs/ |
| Run | r12, `make signoff THREADS=8 SIGNOFF_JOBS=14` from an empty build folder, 2026-12-22 |
| Verdict | `make signoff`: SIGNOFF PASS, 29 passed; own checks all passed. `signoff run signoff/gimpo_rake.toml --release`: SIGNOFF PASS, 30 passed |
| Views | build/flow/views: GDS, abstract LEF, netlists with and without physical-only cells, Liberty and SPEF at the slow and fast corners, SDC for each mode, pin order (Gimpo-RAKE integration notes, Hand-off views) |

To reproduce: in a clean checkout of `v1.0`, with `build/` empty, `make signoff THREADS=8
SIGNOFF_JOBS=14`, then `signoff run signoff/gimpo_rake.toml --release --out build/signoff/release`.
At eight threads the flow has repeated byte for byte (r11 against r09 and r10); runs/r12_digests.txt
gives the digests of r12's databases and views to compare against.

## What is closed and what is open

Closed: every target in the table above, by `signoff` and the own checks, on one commit's files from
an empty build folder.

Open:

- `limits_cells` in signoff/pending: the locked limits plan 62,000 cells, twice the requirements'
  31,000, so the size check allows up to 93,000 synthesized cells. The block has 46,679 logic cells
  by sign-off's count (39,972 at the first synthesis, runs/synthesis.rst). It is the only row of
  the pending list; no `signoff` result has been found wrong, so no row is a `tool:` row.
- The ECO's timing rounds (flow/eco.tcl) do not fail on violations that the router leaves after
  their incremental routing, as the electrical rounds do; the router's reports of r12 list none after
  any round, and the routing check of `signoff` passes.
- A shallower clock trunk of two stages (Design review, CR-4: 0.31 ns less insertion on an earlier
  placement, before repair) is not in the flow; the core clock's mean arrival is 2.684 ns at the
  slow corner.
- The netlist without physical-only cells leaves the spare cells out; a metal-only change that uses
  spares has to keep the used ones in it (Gimpo-RAKE ECO on the routed database, Metal-only change).
- Why the ECO's timing rounds' electrical repair left the slews and capacitances that the
  electrical rounds mend is read from its results, not traced in the repair code (Gimpo-RAKE ECO on
  the routed database, Electrical rounds).

## RTL freeze

The RTL is frozen at commit a457257 with FINGERS = 3: 48,312 cells after the flow's synthesis of the
time (45,846 logic cells, 10,809 flip-flops), die 2,247.84 x 1,498.56 um at 53.1% starting
utilization, core margin 10.08 um, keep-out 449.57 x 374.64 um in the north-west corner. The flow
pins that outline. Later RTL changes need a reason from a report, a review finding or a failing test;
none has been made. The synthesis changes since the freeze (state machines kept in their encoding,
equal registers kept apart, the accumulator loop mapped on its own) give 49,134 cells and 11,133
flip-flops and a starting utilization of 53.94% on the frozen outline (run r09).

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
| Outline, keep-out, macros, pins, scan chains and utilization | `check-outline`, `check-outline-bad` | any departure from the floorplan of the specification, a die or core other than the frozen ones |
| Hand-off views | `check-views` (with `-bad` targets for the GDS, LEF, pin order and Liberty models) | a GDS that embeds the memories' layout, an abstract with an obstruction or pin in the keep-out or anything on TopMetal2, a pin order that differs from the abstract, a Liberty model whose port arcs differ from the flat block's timing by more than 5 ps, a hand-off SDC that sources a file or names a path of this machine or times differently from the original |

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
| `make cts`, `make route`, `make eco`, `make final` | clock tree and its repair, global and detailed routing, the two timing and two electrical rounds on the extracted routed database with their incremental routing and antenna rounds, and the final database, netlist, DEF, SPEF at both corners and GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make feed-points` | regenerates signoff/feed_points.toml, the IR-drop feed points, from the power grid |
| `make views` | the hand-off views in build/flow/views: GDS with the memories by reference, abstract LEF, netlists with and without physical-only cells, Liberty at the slow and fast corners, SPEF at both corners, SDC for each mode, pin order |
| `make own-checks` | the project's own checks of the final layout and their failing demonstrations: outline and scan chains (`check-outline`), accumulator loop slack at both corners and clock arrivals (`check-final`), scan shift simulation through every chain (`check-scan`), four-state reset simulation in Icarus (`check-reset-x`), hand-off views (`check-views`) |
| `make signoff` | rebuilds everything to the GDS and the views, then runs the project's own checks and every check of `signoff` (`SIGNOFF_JOBS` jobs) side by side; its status is the sign-off run's, and the own checks' log (`build/flow/own_checks.log`) ends with whether they all passed |

Stages are rebuilt when the contents of their scripts, sources or flow settings (flow/flow.mk) change,
not their dates, so a fresh checkout reuses a build folder whose inputs are the same.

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
| doc/ | specification, interface, design review, integration notes, ECO stages |
| runs/ | the table of runs, run records, the layout picture and report excerpts |
