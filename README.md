# Gimpo-RAKE

Gimpo-RAKE is the HSDPA rake demodulator of a WCDMA handset modem, with enhanced serving-cell change.
It demodulates the serving cell and the target cell of a change at once (three fingers per cell, an
accumulator file, a pilot unit, two maximal-ratio combiners and a handover sequencer) and hands the
serving cell's HS-SCCH and HS-PDSCH symbols, HARQ status, TPC and CQI to the decoder chain. It is one
flat hard macro on IHP SG13G2 with seven SRAM macros, signed off at two speed grades on one layout:
138.24 MHz (7.234 ns) and 153.6 MHz (6.510 ns), at the slow corner with on-chip variation. Release
1.5 is the signed-off one, from commit d554b17: run r33 built its layout from an empty build folder
and recorded its figures, and run r34, one `make signoff` at d554b17 on r33's build folder, gave
SIGNOFF PASS at both grades with the recorded figures compared, and the own checks all passed (see
Release 1.5). It mends a fault of release 1.4's ring node, whose response missed a core reset that
fell in the ring cycle before it, and corrects the core clock's skew on the routed layout, with the
same register map, outline, pins and pin order. Release 1.4 (commit 3b02c22, runs r31 and r32)
mended four faults of function of release 1.3 and drove the ring outputs straight from a register.
Release 1.3 (commit daff8ec, runs r25 and r26) added the 153.6 MHz grade as a full-layer revision of
release 1.2, whose RTL, clock tree and flow were changed for the shorter period (Gimpo-RAKE
specification, Speed grades). Release 1.2 (commit 6703d28, run r21, 138.24 MHz only) gated the clock
of every register bank that loads on an enable (Gimpo-RAKE specification, Clock gating and Clock
tree).
Release 1.1, release 1.0's layout with a status bit and a revision field added in the metal layers
alone, was signed off from commit a69a7a0 by run r14; it is rebuilt and signed off from its own
commit: check out f6b5cd9 and run `make signoff` there with an empty build folder (about 2.5 hours
at eight threads).

![Routed design](runs/layout_routed.png)

The routed design of release 1.5 (drawn from r33's GDS by `make picture-routed`; Metal2 to TopMetal1;
release 1.4's, from r31, is [runs/r31_layout_routed.png](runs/r31_layout_routed.png) and release 1.3's,
from r25, [runs/r25_layout_routed.png](runs/r25_layout_routed.png); the seven macros are the
striped blocks on the east side and in the south-west, the PLL keep-out is the empty north-west
corner). [runs/layout_placed.png](runs/layout_placed.png) shows release 1.2's placement (r20):
flip-flops coloured by unit, blue and teal the fingers of cells 0 and 1, red the accumulator file in
the west centre, orange the pilot unit, purple the combiners, green the sequencer, and the 343 clock
gates as black squares.

The behaviour is defined in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the findings of the reviews in
[doc/design_review.rst](doc/design_review.rst), what chip integration needs in
[doc/integration.rst](doc/integration.rst) and the ECO stages in [doc/eco.rst](doc/eco.rst).
[runs/layout_change.png](runs/layout_change.png) shows release 1.1's changed shapes in red over the
lower metals, in the window of the five spare groups that it uses (run r13; r14's is the same byte for
byte).

## Targets and results

Every figure below is from run r33, release 1.5's layout: `make signoff THREADS=8 SIGNOFF_JOBS=7`
in a clean clone with an empty build folder, from synthesis to the GDS, the views, the own checks
and the sign-off of both grades, whose figures it recorded (runs/r33_release_1_5.rst). Run r34, one
`make signoff` on r33's build folder at commit d554b17, signed the same files off again against those
figures, and its figures equal r33's (Release 1.5 below). "Sign-off" is
`signoff run` of the grade's configuration, `signoff/gimpo_rake.toml` for 138.24 MHz and
`signoff/gimpo_rake_153p6mhz.toml` for 153.6 MHz; both time the same files. Earlier releases'
figures are in their sections and run records.

| Target | Limit | 138.24 MHz (7.234 ns) | 153.6 MHz (6.510 ns) | Run, report |
|---|---|---|---|---|
| Bench, all twelve runs | pass | pass, with STATUS[6] checked through the ring in every cell-change run and the INFO revision at start-up; 512 symbol cycles | the same bench | r33, sign-off |
| Second bench (`frame_start`, `load_reads`, `cqi_high_thresholds`, `cold_start`, `cold_start_chip`, `change_cold`, `reset_at_header`, `reset_at_response`, `reset_estimates`, `serving_in_output`, `common_lag`) | pass | pass, in the coverage and mutants checks | the same | r33, sign-off; with `reset_estimates`, added after release 1.5, r35 (coverage and mutants of both grades) |
| Gate-level simulation, synthesized and final netlists | pass | 24 of 24 runs pass (three random starts and all ones each) | 24 of 24 | r33, sign-off |
| Throughput (symbol_cycles) | at most 576 cycles | 512 on the workload; 512 in `common_lag`, each cell's fingers on one lag (second bench) | 512 | r33, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90.0% by the twelve runs alone (what a release counts) | 28 of 30 and 19 of 20 with the second bench (the survivors in tb/README.rst); the same in r35 with `reset_estimates` | r33, sign-off; r35 |
| Line and branch coverage | 90% | 99.4% lines, 98.6% branches by the twelve runs alone | 99.73% lines, 99.36% branches with the second bench; the same in r35 with `reset_estimates` | r33, sign-off; r35 |
| Cells at first synthesis (FINGERS = 3) | nearest 31,000 | 39,972 | | runs/synthesis.rst, 74ff6eb |
| Cells now (flow synthesis) | planned 46,679 logic cells (Gimpo-RAKE specification, Size) | 52,677 standard cells after synthesis (52,670 by sign-off), 50,527 logic cells by sign-off's count, 12,315 flip-flops and 364 clock gates; 70,547 placed cells | one netlist | r33, 1_synth.rpt, sign-off |
| Outline | the frozen die, 2,247.84 x 1,498.56 um | the frozen die; 51.38% starting utilization on it (floorplan check), 62.0% of the core after routing (sign-off) | one layout | r33, check-floorplan, sign-off |
| Power on the workload | at most 85 mW (release 1.2's goal) | 62.52 mW: clock 28.63, sequential 26.90, combinational 4.36, macros 2.63 mW | 69.18 mW (the workload at 6.510 ns; an upper bound, see Gimpo-RAKE integration notes, Power) | r33, sign-off |
| Setup at the slow corner | met | +0.763 ns functional, shift mode +23.93 ns | +0.039 ns functional | r33, sign-off |
| Setup at the typical and fast corners | met | +2.006 ns and +2.447 ns | +1.282 ns and +1.723 ns | r33, sign-off |
| Hold, functional mode | met | +0.161 ns slow, +0.092 ns typical, +0.052 ns fast | the same (hold does not depend on the period) | r33, sign-off |
| Hold, shift mode | met | +0.052 ns at the fast corner | the same | r33, sign-off |
| acc_loop slack | positive at both corners | positive: timed at 6.510 ns, the same paths have 0.724 ns more here | +0.626 ns slow, +4.119 ns fast (flow's extracted SPEF); the loop's input registers count as launch points | r33, final.rpt, check-final |
| Clock skew, insertion and slew | skew 0.5 ns at 6.510 ns (Gimpo-RAKE specification, Speed grades) | core clock 0.702 ns skew and 3.268 ns mean arrival at the slow corner (sign-off), 0.737 ns over the registers (flow), against 1.346 ns in release 1.4 and 0.985 ns in release 1.3; port registers within 0.246 ns of the mean (at most 0.5); register clock pin slew at most 98.9 ps typical (at most 150) | the same tree; the 0.5 ns allowance is not met (tb/pending) | r33, sign-off, final.clock.rpt |
| Macro clock lead | 0.8 +/- 0.3 ns | 0.709 to 0.756 ns at the slow corner (extracted) | the same | r33, check-final |
| Global route overflow | none | none | | r33, 9_global_route.log |
| Detailed routing, routing check | no violation | 0 router violations; routing check pass | | r33, sign-off |
| Antenna | none | pass | | r33, sign-off |
| Electrical | within Liberty and SDC limits | pass at every corner in both modes, fanout included (19 of 19) | pass | r33, sign-off |
| IR drop | 3% per rail | 0.13% (1.53 mV) | 0.14% (1.70 mV) | r33, sign-off |
| Structure, equiv, rtl, crossings, size | pass | pass (equiv 12,315 of 12,315 registers against the synthesis; 58 crossings) | pass | r33, sign-off |
| Placement, macros, grid, routing, SDC, corners, parasitics, clocks, constrained, exceptions, goals | pass | pass | pass | r33, sign-off |
| LVS | clean | pass: 169,324 instances, 70,726 nets, 133 ports (the kit's memories as black boxes) | pass | r33, sign-off |
| DRC | clean | pass: 0 errors in 862 rules; the memories are black boxes and density is not checked, as the tool notes | pass | r33, sign-off |
| Record | main figures within 2% of runs/signoff.csv | pass, 17 of 17, against r33's figures | pass, 17 of 17 | r34, sign-off |
| Scan shift, four-state reset, outline, views, abstract, handoff and ACT_CTRL in one cycle, grade SDC, registered outputs | pass | pass: check-scan (9 chains, 12,315 flip-flops), check-reset-x, check-outline (65.19% final utilization), check-final, check-views, check-abstract (pins and pin order equal to release 1.1's), check-meeting, check-grade-sdc, check-registered-outputs (82 output bits), each with its -bad target | one layout | `make own-checks` in r33, and in `make signoff` in r34 |

## Release 1.0

| | |
|---|---|
| Commit | 8412d79 (tagged `v1.0` in the project's repository; a fresh clone of main holds the commit but not the tag); its flow inputs (RTL, constraints, synthesis and flow scripts, flow/flow.mk, sign-off configuration) are those of commit 430ab46, from which run r12 was built; later commits change only README.md, doc/ and runs/ |
| Run | r12, `make signoff THREADS=8 SIGNOFF_JOBS=14` from an empty build folder, 2026-12-22 |
| Verdict | `make signoff`: SIGNOFF PASS, 29 passed; own checks all passed. `signoff run signoff/gimpo_rake.toml --release`: SIGNOFF PASS, 30 passed |
| Views | build/flow/views: GDS, abstract LEF, netlists with and without physical-only cells, Liberty and SPEF at the slow and fast corners, SDC for each mode, pin order (Gimpo-RAKE integration notes, Hand-off views) |

To reproduce: in a clean checkout of 8412d79, with `build/` empty, `make signoff THREADS=8
SIGNOFF_JOBS=14`, then `signoff run signoff/gimpo_rake.toml --release --out build/signoff/release`.
At eight threads the flow has repeated byte for byte (r11 against r09 and r10, the rebuilds of r13 and r14 against
r12); runs/r12_digests.txt gives the digests of r12's databases and views, and `make release-1.0`
in a checkout of commit f6b5cd9 rebuilds them there.

## Release 1.1

Release 1.1 adds STATUS[6], activation completed, and the revision field INFO[11:8] = 1 (Gimpo-RAKE
interface, Register map) as a metal-only change of release 1.0. Its base layers are release 1.0's:
22 spare cells are reconnected and 39 nets routed again on Metal1 to Metal3, and every other wire,
Via3 and every layer above it are unchanged (Gimpo-RAKE ECO on the routed database, Metal-only
change; runs/r13_release_1_1.rst, runs/r14_release_1_1.rst).

| | |
|---|---|
| Commit | a69a7a0, from which run r14 was built; later commits change only README.md, tb/README.rst, doc/ and runs/ |
| Run | r14: `make signoff THREADS=8 SIGNOFF_JOBS=14` in a clean clone of a69a7a0 with an empty build folder, in one pass on 2026-12-23 from 01:29 to 03:51 UTC: release 1.0 rebuilt from commit 8412d79 (18 of 18 undated digests of r12 equal), the patch applied, the changed nets routed, the final database and views written, then the own checks and the sign-off. Its databases and views equal r13's by SHA-256 |
| Verdict | `make signoff`: SIGNOFF PASS, 30 passed; own checks all passed; make exit 0. `signoff run signoff/gimpo_rake.toml --release`: SIGNOFF PASS, 31 passed, `lock` and `frozen` among them |
| Frozen | 0 cells added, removed, resized or moved; 39 nets rerouted; ports, base layers, clock tree, pins, pin order and outline unchanged; the netlist unchanged but for the 22 spares in use and the three released cells whose input pin moves, which `except` names; Via3 to TopMetal2 unchanged (sign-off `frozen`, 16 of 16 items) |
| Masks that change | Metal1, Via1, Metal2, Via2, Metal3 (`make mask-diff`, runs/r14_mask_diff.txt) |
| Views | new GDS, netlists, Liberty and SPEF; abstract LEF, pin order and SDC equal to release 1.0's (check-abstract) |

To reproduce: in a checkout of commit f6b5cd9 (the repository's history must hold commit 8412d79), with
`build/` empty, `make signoff THREADS=8 SIGNOFF_JOBS=14` (2 h 22 min in r14), then `signoff run
signoff/gimpo_rake.toml --release --out build/signoff/release`. r13, the first run of the change,
needed a second invocation after a fix of the target (runs/r13_release_1_1.rst); r14 ran in one.

## Release 1.2

Release 1.2 is a full-layer revision of release 1.1 with the same function, register map (INFO[11:8]
stays 1, the register-map revision), clock, outline, pins and pin order, built by the whole flow from
synthesis. It puts 290 new clock gates, 343 in all, on every register bank that loads on an enable,
each gate's enable being the bank's complete load condition, and builds the tree from `buf_4` leaves
under `buf_8` trunks with a buffer below each gate that drives registers directly (Gimpo-RAKE
specification, Clock gating and Clock tree; the plan's review is in the design review, Release 1.2
review). The power table of release 1.1 that the plan came from is runs/r14_power_attribution.txt,
the plan's expected savings against the measured ones runs/r20_power.txt, and the tree trials
runs/r15_tree_trials.rst.

| | |
|---|---|
| Commit | 6703d28, from which run r21 was built; later commits change only README.md, tb/pending, doc/ and runs/ |
| Run | r21: `make signoff THREADS=8 SIGNOFF_JOBS=14` in a clean clone of 6703d28 with an empty build folder, the locked files beside it, in one pass on 2026-12-23 from 13:12 to 15:23 UTC |
| Verdict | `make signoff`: SIGNOFF PASS, 30 passed, `lock` and `record` among them; own checks all passed; make exit 0. `signoff run signoff/gimpo_rake.toml --release`: SIGNOFF PASS, 30 passed. runs/signoff.csv re-recorded from r21 is unchanged |
| Power | 49.7 mW on the workload against 103.2 mW, target 85 mW (`[[goal]]` in signoff/gimpo_rake.toml) |
| Views | all new (Gimpo-RAKE integration notes, Release 1.2): GDS, abstract LEF with the same pins, netlists, Liberty and SPEF at both corners, SDC now one file for each mode and corner, pin order |

| Figure (sign-off) | Release 1.1, r14 | Release 1.2, r21 |
|---|---|---|
| Power on the workload | 103.15 mW | 49.73 mW |
| clock / sequential / combinational / macro | 53.08 / 43.58 / 3.89 / 2.61 mW | 18.16 / 25.29 / 3.67 / 2.62 mW |
| switching / internal / leakage | 20.24 / 82.90 / 0.02 mW | 11.67 / 38.04 / 0.02 mW |
| Setup slow / typical / fast | +0.054 / +2.007 / +2.443 ns | +0.045 / +2.225 / +2.597 ns |
| Hold slow / typical / fast (functional) | +0.232 / +0.147 / +0.065 ns | +0.172 / +0.090 / +0.053 ns |
| Core clock skew, mean arrival (slow) | 0.556, 2.684 ns | 1.305, 3.174 ns |
| Clock gates | 53 | 343 |

To reproduce: in a clean checkout of 6703d28 with `build/` empty, `make signoff THREADS=8
SIGNOFF_JOBS=14`, then `signoff run signoff/gimpo_rake.toml --release --out build/signoff/release`.
At eight threads the flow repeats: r21's final database, GDS and netlist equal r20's (SHA-256; the GDS once its date records are blanked), and so do all of sign-off's figures but a run time (runs/r21_release_1_2.rst).
`.ci/run` passed on a clean clone of 6703d28 (`ci: 11 passed, 0 failed`, 12 minutes).

## Release 1.3

Release 1.3 adds a 153.6 MHz speed grade (6.510 ns) to the 138.24 MHz one: one full-layer layout,
with the same function, register map, outline, pins and pin order, signed off at both periods
(`signoff/gimpo_rake.toml` and `signoff/gimpo_rake_153p6mhz.toml`; Gimpo-RAKE specification, Speed
grades). The grades share each mode's constraints and differ only in the core clock's period, and
the hand-off SDC is written for each grade, mode and corner (Gimpo-RAKE integration notes, Release
1.3).

| | |
|---|---|
| Commit | daff8ec, from which run r25 was built; later commits change only README.md, tb/pending, doc/ and runs/ |
| Run | r25: `make signoff THREADS=8 SIGNOFF_JOBS=7` in a clean clone of daff8ec with an empty build folder and the locked files beside it, from 02:22 UTC on 2026-12-24; synthesis to the final layout in 2 h 11 min. Its final database and netlist equal those of trial r24c byte for byte |
| Verdict | 153.6 MHz in `make signoff`: SIGNOFF PASS gimpo_rake_153p6mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults, `lock` and `record` among them. 138.24 MHz: killed by the out-of-memory killer in `make signoff` (runs started beside it); its `--release` run on the same files, one of those runs: SIGNOFF PASS, 30 passed, `lock` and `record` among them. 153.6 MHz `--release`: SIGNOFF PASS gimpo_rake_153p6mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults. Own checks all passed. make did not exit 0 |
| Power | 55.26 mW at 138.24 MHz and 61.14 mW at 153.6 MHz on the workload, goal 85 mW |
| Views | all new: GDS, abstract LEF with the same pins, netlists, Liberty and SPEF at both corners, SDC for each grade, mode and corner, pin order |

| Step | Result | Record |
|---|---|---|
| Release 1.2's layout timed at 6.510 ns | 884 endpoints fail at the slow corner, worst -0.679 ns, 795 of them from clock skew | runs/r22_grade_measure.rst |
| Plan and review | specification, Speed grades; design review, Release 1.3 review (S-1 to S-5, SR-1 to SR-5) | doc/specification.rst, doc/design_review.rst |
| RTL | cross-die and deep paths registered, copied or pipelined in the pilot unit, combiners, step control, register file, sample buffer, fingers, cell timing and sequencer; no latency change at any output or register access | commit messages |
| Tests | `frame_start`, `load_reads` and `cqi_high_thresholds`, a second bench: two survivors of release 1.2's draw caught, and CQI thresholds with bit 15 set | tb/README.rst |
| Flow trials | tap-buffer tree, the loop's input registers on the accumulator file's branch, logic mapped for delay | runs/r22_tree_trials.rst |
| First layout at 6.510 ns (r23, commit 94aa474) | final layout -0.116 ns at the slow corner on one group, fixed since in the RTL | runs/r23_first_grade_run.rst |
| r24a, r24b, r24c | setup repair at global routing (-0.598 to -0.260 ns there), the ECO's electrical rounds mended (a driver sized once, slow clock pins moved a stage lower, hold repaired) | runs/r24_grade_closing.rst |
| Closing run r25 | both grades SIGNOFF PASS on one layout (138.24 MHz by its release run, the `make signoff` run having been killed for memory by runs started beside it) | runs/r24_grade_closing.rst |
| Run r26 | one `make signoff` in a clean clone of 627cfd5 (the flow inputs of daff8ec) with an empty build folder: SIGNOFF PASS at both grades, 30 passed each, `lock` and `record` among them, own checks all passed, exit 0; its figures equal r25's | runs/runs.rst |

| Figure (sign-off) | Release 1.2, r21, 138.24 MHz | Release 1.3, r25, 138.24 MHz | Release 1.3, r25, 153.6 MHz |
|---|---|---|---|
| Setup slow / typical / fast | +0.045 / +2.225 / +2.597 ns | +0.804 / +2.127 / +2.536 ns | +0.080 / +1.403 / +1.812 ns |
| Hold slow / typical / fast (functional) | +0.172 / +0.090 / +0.053 ns | +0.122 / +0.078 / +0.050 ns | the same |
| Power on the workload | 49.73 mW | 55.26 mW | 61.14 mW |
| clock / sequential / combinational / macro | 18.16 / 25.29 / 3.67 / 2.62 mW | 21.62 / 26.89 / 4.14 / 2.61 mW | 23.96 / 29.75 / 4.56 / 2.87 mW |
| Core clock skew, mean arrival (slow) | 1.305, 3.174 ns | 0.985, 3.19 ns | the same tree |
| Standard cells placed, flip-flops, clock gates | 58,489, 11,134, 343 | 65,005, 11,971, 348 | one layout |

To reproduce: in a clean checkout of daff8ec with `build/` empty and the locked files beside it,
and nothing else running on the machine (four sign-off runs at once overran its 48 GB in r25),
`make signoff THREADS=8 SIGNOFF_JOBS=7`, then `signoff run signoff/gimpo_rake.toml --release --out
build/signoff/release` and `signoff run signoff/gimpo_rake_153p6mhz.toml --release --out
build/signoff/release_153p6mhz`. Release 1.2 stays reproducible from 6703d28.

## Release 1.4

Release 1.4 mends four faults of function found in release 1.3, in the RTL, the reference model and
the documents together, and drives the ring outputs straight from their register, with the same
register map, outline, pins and pin order. It is a full-layer revision, built by the whole flow from
synthesis.

| | |
|---|---|
| Commit | 3b02c22, whose flow inputs (RTL, constraints, design.json, flow settings and stage scripts) are those of e2295fd, from which run r31 was built; 3b02c22 adds r31's figures to runs/signoff.csv (written by its `--record` runs) and its run record; later commits change only README.md, tb/pending, doc/ and runs/ |
| Run | r31: `make signoff THREADS=14 SIGNOFF_JOBS=7` in a clean clone of e2295fd with an empty build folder and the locked files beside it, from 12:43 UTC on 2026-12-25; synthesis to the final layout and views in 1 h 37 min. Its sign-off passed every check but `record`, which held r28's figures (excepted endpoints 264 against 272), so r31's figures were recorded. r32: `make signoff THREADS=14 SIGNOFF_JOBS=7` in the same clone at commit 3b02c22, on r31's build folder, whose stages make found up to date by their content stamps, from 16:18 to 17:23 UTC |
| Verdict | r32's `make signoff`: `SIGNOFF PASS gimpo_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults` and `SIGNOFF PASS gimpo_rake_153p6mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults`, `lock` and `record` (17 of 17) among the passed; "own checks: all passed"; make ended without an error line. `signoff run CONFIG --release` of both grades on the same files (17:24 to 18:14 UTC, beside CI): `SIGNOFF PASS gimpo_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults` and the same for `gimpo_rake_153p6mhz`, with the release bars (lines 99.43%, branches 98.63%, mutants 29 of 30 and 18 of 20 in control by the twelve runs; 590 DRC rules) |
| Power | 56.03 mW at 138.24 MHz and 62.02 mW at 153.6 MHz on the workload, goal 85 mW |
| Views | all new: GDS, abstract LEF with the same pins, netlists, Liberty and SPEF at both corners, SDC for each grade, mode and corner, pin order; the Liberty models' port arcs within 5 ps of the block's timing (check-views-lib) |

| Fault | Mend | Test (second bench) |
|---|---|---|
| A cold start or a counter write left the sums of the subframe in progress unconsumed, and they were added into the next subframe's symbols | The output engine starts at the subframe whose HS-PDSCH boundary is the latest before the new position, with the fate discard (Gimpo-RAKE specification, Cell timing) | `cold_start`, `cold_start_chip`, `change_cold` |
| A ring write whose header met the start of a short core reset was taken, answered with an error and still carried out | A core-in-reset flag that `rst_n` sets at once and two `ring_clk` flip-flops release; a header that meets it is answered in place with an error, and a request whose window sees a core reset is answered with an error and never issued after it (Gimpo-RAKE interface, Register ring) | `reset_at_header` (240 placements of a 1- to 30-cycle reset) |
| A SERVING write inside the owner's output subframe stopped that cell's output engine for good | The write turns the old owner's output fates to discard (Gimpo-RAKE specification, Fates) | `serving_in_output` |
| symbol_cycles rose to 598 at FINGERS = 3 and 692 at FINGERS = 5 with each cell's fingers on one lag | Each finger's transform stays readable four steps, up to five chip steps are open, each combiner serves its own cell's steps ahead of the shared tail, and a cell's CQI sums are taken early (Gimpo-RAKE specification, Rates and pacing) | `common_lag` (512 at FINGERS = 3), and `make common-lag-fingers` (512 at 4, 529 at 5, outside CI) |
| The ring node drove `ring_out_data` through gates from three flip-flops, where every output comes straight from a register (Gimpo-RAKE interface, Ports), and the one-table Liberty model hid the fast arc | `ring_out_data` is the output register itself, loaded with the header's answer (Gimpo-RAKE specification, Clocks, resets and modes) | own check `check-registered-outputs` on the RTL, and `check-views-lib` on the views |

Each new bench run fails on release 1.3's RTL and passes on release 1.4's (tb/README.rst gives the
failure lines); `check-registered-outputs` fails on the ring node of commit 37d2e4d (16 of 82 output
bits). No expected record of an earlier run changed.

| Figure (sign-off) | Release 1.3, r25, 138.24 MHz | Release 1.4, r31, 138.24 MHz | Release 1.4, r31, 153.6 MHz |
|---|---|---|---|
| Setup slow / typical / fast | +0.804 / +2.127 / +2.536 ns | +0.797 / +2.413 / +2.683 ns | +0.073 / +1.689 / +1.959 ns |
| Hold slow / typical / fast (functional) | +0.122 / +0.078 / +0.050 ns | +0.172 / +0.104 / +0.052 ns | the same |
| Power on the workload | 55.26 mW | 56.03 mW | 62.02 mW |
| clock / sequential / combinational / macro | 21.62 / 26.89 / 4.14 / 2.61 mW | 22.21 / 26.91 / 4.29 / 2.63 mW | 24.63 / 29.78 / 4.72 / 2.89 mW |
| Core clock skew, mean arrival (slow) | 0.985, 3.19 ns | 1.346, 3.158 ns | the same tree |
| Standard cells placed, flip-flops, clock gates | 65,005, 11,971, 348 | 68,590, 12,315, 364 | one layout |

The layout runs before r31 are records only: r27 (a trial stopped in detailed routing), r28 (the
first routed layout, whose sign-off failed `electrical` on one pin and whose Liberty models failed
`check-views-lib` on the ring outputs, the cause of the last mend above), r29 (the electrical rounds
mended on r28's database) and r30 (r31's command at eight threads, ended by a restart of the machine
in detailed routing); runs/r27_release_1_4_trial.rst, runs/r28_release_1_4_layout.rst and
runs/r31_release_1_4_layout.rst tell them.

To reproduce: in a clean checkout of 3b02c22 with `build/` empty and the locked files beside it,
and nothing else running on the machine, `make signoff THREADS=14 SIGNOFF_JOBS=7` (about 2.5 hours:
1 h 37 min to the views in r31, then the own checks and both grades' sign-off side by side, 53 and
65 minutes in r31 and r32). That whole command from an empty folder was run at e2295fd (r31, with
runs/signoff.csv then holding r28's figures) and its sign-off part at 3b02c22 (r32); the two
commits' flow inputs are the same. The flow
was run at 14 threads for r31, where earlier releases were built at eight; a run at another thread
count is not expected to equal r31 byte for byte. Release 1.3 stays reproducible from daff8ec.
`.ci/run` passed on a clean clone of 3b02c22 (`ci: 15 passed, 0 failed`, 32 minutes, with the two
`--release` runs beside it).

## Release 1.5

Release 1.5 mends one fault of function found in release 1.4 and brings the core clock skew back
within release 1.3's figure, with the same register map, outline, pins, pin order and grades. It is
a full-layer revision, built by the whole flow from synthesis.

| | |
|---|---|
| Commit | d554b17, whose flow inputs (RTL, constraints, design.json, flow settings and stage scripts) are those of cee8e51, from which run r33 was built; 0f8fd38 widens check-outline's bound on the final utilization, and d554b17 adds r33's figures to runs/signoff.csv (written by its `--record` sign-off) and its run record; later commits change only README.md, tb/pending, doc/, runs/ and the second bench (model/gen_cases.py, tests/cases, tb/README.rst and the second-bench lists of both sign-off configurations), none of them an input of the layout |
| Run | r33: `make signoff THREADS=8 SIGNOFF_JOBS=7` in a clean clone with an empty build folder and the locked files beside it, from 20:08 UTC on 2026-12-25. Synthesis to detailed routing ran at ef05929; make then went on from the first ECO round at aa15834 and from the electrical rounds at cee8e51, each time skipping the stages whose inputs had not changed (runs/r33_release_1_5.rst). The flow ended at 00:25 UTC, and the sign-off of both grades ran with `--record`, beside the own checks, from 00:25 to 01:13 UTC |
| Verdict | r34's `make signoff` at d554b17 on r33's build folder, whose stages make found up to date by their content stamps, 01:15 to 02:07 UTC on 2026-12-26: `SIGNOFF PASS gimpo_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults` and `SIGNOFF PASS gimpo_rake_153p6mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults`, `lock` and `record` (17 of 17) among the passed; "own checks: all passed"; make exit 0. r33's own sign-off, with `--record`: `SIGNOFF PASS gimpo_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` and the same for `gimpo_rake_153p6mhz` (runs/r33_release_1_5.rst) |
| Power | 62.52 mW at 138.24 MHz and 69.18 mW at 153.6 MHz on the workload, goal 85 mW |
| Views | all new: GDS, abstract LEF with the same pins, netlists, Liberty and SPEF at both corners, SDC for each grade, mode and corner, pin order |

| Fault or miss | Mend | Test |
|---|---|---|
| A core reset that fell in the ring cycle before a response's edge was answered with read data or write done, since the response's status came from a register of the core-in-reset flag alone | The response's status is an error when that register or the flag itself is set at the response's edge, as for the answers in place (Gimpo-RAKE interface, Register ring) | `reset_at_response` in the second bench (56 placements of a read and a write against the response's edge); it fails on release 1.4's RTL at every placement inside the last ring cycle |
| The core clock skew was 1.346 ns (release 1.4, r31), where release 1.3 gave 0.985 ns; the tree, balanced on placement estimates, spread 0.900 ns at global routing and 1.397 ns on the extracted routes, whose long tap and gate nets differ from the estimates by up to 0.16 ns each | The two timing rounds of the routed-database ECO correct every clock gate and leaf more than 0.25 ns from the mean register arrival on the extracted layout (Gimpo-RAKE specification, Clock tree; Gimpo-RAKE ECO on the routed database, Repair rounds) | sign-off's `clocks` check and the flow's clock report: 0.702 ns by sign-off's measure, 0.737 ns over the registers in the flow |

In r33 the electrical rounds also met a slow clock pin on a net that drives registers only, which
they could not mend, so such a pin now gets a buffer of its own (commit cee8e51). No ECO script or
metal patch of release 1.4 is needed for this layout. No expected record of an earlier bench run
changed.

| Figure (sign-off) | Release 1.4, r31, 138.24 MHz | Release 1.5, r33, 138.24 MHz | Release 1.5, r33, 153.6 MHz |
|---|---|---|---|
| Setup slow / typical / fast | +0.797 / +2.413 / +2.683 ns | +0.763 / +2.006 / +2.447 ns | +0.039 / +1.282 / +1.723 ns |
| Hold slow / typical / fast (functional) | +0.172 / +0.104 / +0.052 ns | +0.161 / +0.092 / +0.052 ns | the same |
| Power on the workload | 56.03 mW | 62.52 mW | 69.18 mW |
| clock / sequential / combinational / macro | 22.21 / 26.91 / 4.29 / 2.63 mW | 28.63 / 26.90 / 4.36 / 2.63 mW | 31.73 / 29.76 / 4.80 / 2.89 mW |
| Core clock skew, mean arrival (slow) | 1.346, 3.158 ns | 0.702, 3.268 ns | the same tree |
| Standard cells placed, cell area | 68,590, 1,441,140 um2 | 70,547, 1,471,711 um2 | one layout |

To reproduce: in a clean checkout of d554b17 with `build/` empty and the locked files beside it,
and nothing else running on the machine, `make signoff THREADS=8 SIGNOFF_JOBS=7` (about 4.5 hours:
63 minutes to detailed routing in r33 and about 2 hours for the four ECO rounds, then the own checks
and both grades' sign-off side by side, 52 minutes in r34). r33 ran that command's parts at three
commits whose stage inputs are the same for each stage that it ran, and r34 ran the whole command at
d554b17 on r33's build folder. `.ci/run` passed on clean clones of aa15834 (`ci: 15 passed, 0 failed`, 20
minutes) and of 7e17e9d (the same, 23 minutes). Release
1.4 stays reproducible from 3b02c22.

## What is closed and what is open

Closed for release 1.5: every target in the table above at both grades, by `signoff` and the own
checks on the files of r33, built from an empty build folder, with the lock compared and the power
goal met at both grades. The ring node's response reports a core reset that fell in the ring cycle
before it, and `reset_at_response` fails on release 1.4's RTL. The core clock's skew, 0.702 ns by
sign-off's measure, is back within release 1.3's 0.985 ns, and why release 1.4's widened after
global routing is traced in runs/r33_release_1_5.rst. One `make signoff` pass (r34) compared the
recorded figures and passed at both grades.

After release 1.5, a core reset that follows traffic is also checked for what it clears in the
accumulator file. No run failed when the reset of its entries' I or Q parts was removed, since the
one run with such a reset loaded every channel estimate before the fingers ran again and no core
reset fell while a TPC sum was non-zero. `reset_estimates`, in the second bench, resets the block
twice, the first time with every estimate and both TPC sums non-zero and the second with every
estimate non-zero, and restarts the fingers with no estimate load each time. It fails with either
clear removed, and with the clear of any one of the 16 estimate and TPC entries removed, and passes
on the RTL (tb/README.rst, Lost resets of the accumulator file). The six accumulating entries of each
finger are cleared by the first add of each accumulation, so by a reading of the RTL (no proof was
run) their reset values reach no output. Sign-off's coverage and mutants checks of both grades with
it (r35, `signoff run ... --only coverage,mutants` at commit c628e77; runs/r35_second_bench.txt):
coverage 99.73% of lines and 99.36% of branches, mutants 28 of 30 and 19 of 20, as in r33. The RTL
is unchanged. `.ci/run` passed on a clean clone of ef352bc (`ci: 15 passed, 0 failed`, 1,865 s,
beside a flow run on the same machine). Run r36, `make signoff THREADS=8 SIGNOFF_JOBS=7` in a clean
clone with an empty build folder (the flow at d42ba1c, whose stage inputs are ef352bc's, then the
own checks and the sign-off at ef352bc), rebuilt release 1.5's layout with r33's figures (70,547
cells, 0.737 ns skew over the registers) and gave `SIGNOFF PASS gimpo_rake: 30 passed; not
applicable: frozen, rebuilt, levels, faults` and the same for `gimpo_rake_153p6mhz`, `record` 17 of
17 against r33's figures, "own checks: all passed", make exit 0 (runs/r36_signoff.txt).

Open (tb/pending lists each):

- The 0.5 ns core clock skew that the specification allows at 6.510 ns (Speed grades, Timing budget)
  is not met: 0.702 ns at the slow corner by sign-off's measure in r33, 0.737 ns over the registers
  by the flow's clock report (1.346 and 1.413 ns in release 1.4's r31, 0.985 and 1.034 ns in release
  1.3's r25). The tree is balanced on placement estimates, which the extracted routes of its long
  nets miss by up to 0.16 ns a net; the routed-database ECO corrects only gates and leaves more than
  0.25 ns from the mean, and its model of the new wires errs by up to about 0.1 ns. Setup closes at
  both grades with it, and sign-off's port skew passes.
- The ECO's second timing round made r24a worse (-0.071 to -0.277 ns). Its new worst path runs
  through a buffer that the round's electrical repair inserted on Steiner estimates; the rule that
  would keep such a buffer off a long routed wire is not made (runs/r24_grade_closing.rst). In r33
  two such buffers took setup to -1.764 ns after the round, and the first electrical round sized
  them up (+0.040 ns).
- The ring node's core-in-reset flag is asynchronous to `ring_clk` and is sampled by the output
  register and by `out_taken` at the edge of every header that the node sends, a response's status
  among them; a core reset that begins inside their setup and hold window can leave one header
  malformed, a write's response with status 1 or 2 among the cases (Gimpo-RAKE integration notes,
  Resets). No delay-annotated simulation has exercised that edge.
- The reference model writes to zero the sums that are already complete when an engine starts at a
  counter write or a core reset, where the RTL passes over them; the records agree whenever those
  sums hold zero, and no case writes a counter over non-zero sums. The model's state load also
  writes the engines before SERVING, the reverse of the interface's order (State load).
- A register access that arrives while an engine drains the HS-PDSCH sums at the end of a
  subframe's HS-SCCH part would wait about 1,000 cycles, an estimate from the RTL; no run places an
  access there.
- The sign-off bench runs at FINGERS = 3 only; `make common-lag-fingers` runs `common_lag` at
  FINGERS 4 and 5 outside CI.
- CQI threshold writes: a CQI report is counted out for about 540 cycles after its chip step, and the
  pilot unit's busy signal does not cover that time, so a CQI_THR write in that window changes the
  thresholds of the report being counted. Every release behaves the same, and the interface gives the
  outcome as free (Gimpo-RAKE interface, Concurrent requests).
- The two-stage clock trunk (Design review, CR-4) lost 0.39 ns of worst slack in the tree trials and
  is not in the flow (runs/r15_tree_trials.rst).
- ATPG has not been run on the block; check-scan shifts every chain.
- Why the ECO's timing rounds' electrical repair left the slews and capacitances that the
  electrical rounds mend is read from its results, not traced in the repair code (Gimpo-RAKE ECO on
  the routed database, Electrical rounds).
- The metal-only routing stage cannot change a net whose wiring reaches Metal4 or above; a patch
  must tap such signals elsewhere, as release 1.1's does.
- Release 1.1 was made in another form than the requirements' one: it changed rtl/ itself, as its
  change request asked, and rebuilt release 1.0 through the repository's history, so it is
  reproduced only from commit f6b5cd9; its activation-completed register is a spare flip-flop on
  chain 1 through a multiplexer of spare gates, not a scan cell.

## RTL freeze

The RTL is frozen at commit a457257 with FINGERS = 3: 48,312 cells after the flow's synthesis of the
time (45,846 logic cells, 10,809 flip-flops), die 2,247.84 x 1,498.56 um at 53.1% starting
utilization, core margin 10.08 um, keep-out 449.57 x 374.64 um in the north-west corner. The flow
pins that outline. Later RTL changes need a reason from a report, a review finding or a failing test.
One has been made since, for release 1.1: the change request for an activation-completed status bit
(STATUS[6]) and a revision field (INFO[11:8] = 1), so that software can tell that an armed activation
ended in a handoff and tell 1.1 silicon from 1.0. It adds one register in the handover sequencer and
two read terms in the register file, and is made in the released layout as a metal-only change
(Gimpo-RAKE ECO on the routed database, Metal-only change). Release 1.2 changes the RTL for power
alone, from the power table of release 1.1 and the review of its plan: 290 banks go behind
`clock_gate` on their complete load condition, and every register keeps its reset and its value at
every cycle (Gimpo-RAKE specification, Clock gating). The synthesis changes since the freeze (state machines kept in their encoding,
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

The requirements ask for a few checks that `signoff` does not make. They run with `make own-checks`,
on the final layout but for `check-meeting` and `check-registered-outputs`, which read the RTL, and
each has a target that shows it failing on a damaged input.

| Check | Target | Fails on |
|---|---|---|
| Scan shift through every chain | `check-scan`, `check-scan-bad` | a chain that cannot be traced, has the wrong length or clock, or does not shift a pseudo-random pattern through in Icarus; a flip-flop without scan passes only where its data input follows one net of the chain in shift mode |
| Four-state reset | `check-reset-x`, `check-reset-x-bad` | any output unknown after both resets, from an all-unknown start in Icarus |
| Accumulator loop at both corners, clock insertion and skew, macro clock lead | `check-final`, `check-final-bad` | negative acc_loop slack at either corner, a missing figure, or a macro clock lead outside 0.8 +/- 0.3 ns |
| Outline, keep-out, macros, pins, scan chains and utilization | `check-outline`, `check-outline-bad` | any departure from the floorplan of the specification, a die or core other than the frozen ones |
| Abstract pins and pin order | `check-abstract`, `check-abstract-bad` | an abstract LEF whose pins (direction, use, layer, shape) or a pin order that differ from release 1.1's, read from runs/r14_abstract_pins.txt and runs/r14_pins.txt |
| A handoff and an accepted ACT_CTRL write in one cycle | `check-meeting`, `check-meeting-bad` | a handover sequencer in which STATUS[6] is not 0 after such a cycle, or not 1 after a handoff without an access, for either cell, from any register state (Yosys SAT proof over two cycles); or a premise that cannot be met. The two cannot meet at the ports, so the bench cannot show it |
| Every output straight from a flip-flop (Gimpo-RAKE interface, Ports) | `check-registered-outputs`, `check-registered-outputs-bad` | an output bit of the elaborated RTL (Yosys, flattened to single-bit cells) whose driver is not a flip-flop, or that is tied to a constant, but for the scan outputs that are stitched after synthesis; the damaged input is a ring node whose output register reaches `ring_out_data` through a multiplexer |
| Hand-off views | `check-views` (with `-bad` targets for the GDS, LEF, pin order, Liberty models and SDC) | a GDS that embeds the memories' layout, an abstract with an obstruction or pin in the keep-out or anything on TopMetal2, a pin order that differs from the abstract, a Liberty model whose port arcs differ from the flat block's timing by more than 5 ps, a hand-off SDC that sources a file or names a path of this machine or whose port slacks differ from the original's by more than 0.5 ps at its corner |

The block is flat, so flat timing across a hierarchy, which the requirements name for partitioned
designs, has nothing to judge here.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, case check, the handoff and ACT_CTRL proof (`check-meeting`, `check-meeting-bad`), registered outputs (`check-registered-outputs`, `check-registered-outputs-bad`), bench, coverage, mutants, flow through placement, floorplan check, early sign-off |
| `make cases` | regenerates tests/cases from the reference model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | the reference model's own tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow, one script per stage, databases in build/flow |
| `make cts`, `make route`, `make eco` | clock tree and its repair, global and detailed routing, the two timing and two electrical rounds on the extracted routed database with their incremental routing and antenna rounds; releases 1.0 and 1.2 were built so, and release 1.1 does not use them |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make feed-points` | regenerates signoff/feed_points.toml, the IR-drop feed points, from the power grid |
| `make views` | the hand-off views in build/flow/views: GDS with the memories by reference, abstract LEF, netlists with and without physical-only cells, Liberty at the slow and fast corners, SPEF at both corners, SDC for each mode and corner, pin order |
| `make own-checks` | the project's own checks of the final layout and their failing demonstrations: outline and scan chains (`check-outline`), accumulator loop slack at both corners and clock arrivals (`check-final`), scan shift simulation through every chain (`check-scan`), four-state reset simulation in Icarus (`check-reset-x`), hand-off views (`check-views`), abstract pins and pin order against release 1.1 (`check-abstract`), the outcome of a handoff and an accepted ACT_CTRL write in one cycle (`check-meeting`), every output straight from a flip-flop of the RTL (`check-registered-outputs`) |
| `make final` | the final stage on the database that `FLOW_FINAL_START` (flow/flow.mk) names: final database, netlist, DEF, SPEF and GDS |
| `make signoff` | rebuilds everything to the GDS and the views, then runs the project's own checks and every check of `signoff` for both grades side by side (`SIGNOFF_JOBS` jobs each, logs in build/signoff/NAME.log); it fails when either fails, and the own checks' log (`build/flow/own_checks.log`) ends with whether they all passed. Each metal-only change with a configuration signoff/gimpo_rake_NAME.toml is then signed off the same way |
| `make eco-final ECO=NAME` | the metal-only change in eco/NAME on the frozen final database (build/flow, rebuilt when out of date): patch (`15_metal_patch`), changed nets routed on Metal1 to Metal3 (`16_metal_route`), final stage, all in build/eco/NAME |
| `make eco-source`, `make eco-synth`, `make eco-views`, `make eco-signoff` (each with `ECO=NAME`) | the copy of rtl/ and tests/ with the change's rtl.patch applied, its synthesis, the change's views, and its sign-off with signoff/gimpo_rake_NAME.toml and the own checks on its layout |
| `make mask-diff ECO=NAME`, `make eco-paths ECO=NAME` | the layers of the change's stream that differ from the frozen one's, with a picture of the change, and the setup and hold slack through each changed net on both layouts |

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
| signoff/ | the sign-off configuration and the locked limits; the pending list is tb/pending |
| doc/ | specification, interface, design review, integration notes, ECO stages |
| eco/ | each metal-only change: its netlist patch and, where the RTL or tests change, its rtl.patch; eco/release-1.1 keeps release 1.1's patch as its record |
| runs/ | the table of runs, run records, the layout picture and report excerpts |
