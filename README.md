# Gimpo-RAKE

Gimpo-RAKE is the HSDPA rake demodulator of a WCDMA handset modem, with enhanced serving-cell change.
It demodulates the serving cell and the target cell of a change at once (three fingers per cell, an
accumulator file, a pilot unit, two maximal-ratio combiners and a handover sequencer) and hands the
serving cell's HS-SCCH and HS-PDSCH symbols, HARQ status, TPC and CQI to the decoder chain. It is one
flat hard macro on IHP SG13G2 with seven SRAM macros, built for 138.24 MHz (7.234 ns) at the slow
corner with on-chip variation. Release 1.1 is the signed-off one: release 1.0's layout with a status
bit and a revision field added in the metal layers alone, signed off from commit a69a7a0 by run r14.

Release 1.2 is in progress on main (run r20: every sign-off check passed but the record of the moved
figures, at 49.73 mW against a target of 85 mW; the closing run is still to come, see tb/pending and
runs/r20_release_1_2.rst): a full-layer revision of release 1.1 with the same function,
clock, outline and pins that gates the clock of every bank that loads on an enable and builds the
tree from smaller buffers, against a power target of 85 mW (Gimpo-RAKE specification, Clock gating
and Clock tree). Until its closing run, the figures below are release 1.1's, and main's RTL and flow
are not the signed-off ones. Release 1.1 is rebuilt and signed off from its own commit: check out
f6b5cd9 and run `make signoff` there with an empty build folder (about 2.5 hours at eight threads).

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
[runs/layout_change.png](runs/layout_change.png) shows release 1.1's changed shapes in red over the
lower metals, in the window of the five spare groups that it uses (run r13; r14's is the same byte for
byte).

## Targets and results

Every figure below is from run r14, the closing run of release 1.1, unless the row names another run:
`make signoff THREADS=8 SIGNOFF_JOBS=14` in a clean clone of commit a69a7a0 with an empty build
folder, which rebuilt release 1.0, applied the metal-only change and signed it off in one pass
(runs/r14_release_1_1.rst, and Release 1.1 below). Its databases and views are those of the earlier
run r13 byte for byte (runs/r13_release_1_1.rst has the change in full). Release 1.0's own figures,
from run r12, are in runs/r12_release.rst; the change moved none of the figures below by more than a
few picoseconds. Flow figures name their report; "sign-off" is r14's `signoff run`.

| Target | Limit | Measured | Run, report |
|---|---|---|---|
| Bench, all twelve runs | pass | pass, with STATUS[6] checked through the ring in every cell-change run and the INFO revision at start-up; 512 symbol cycles | r14, sign-off |
| Gate-level simulation, synthesized and final netlists | pass | 24 of 24 runs pass (three random starts and all ones each) | r14, sign-off |
| Throughput (symbol_cycles) | at most 576 cycles | 512 | r14, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | r14, sign-off |
| Line and branch coverage | 90% | 99.6% lines, 98.9% branches | r14, sign-off |
| Cells at first synthesis (FINGERS = 3) | nearest 31,000 | 39,972 | runs/synthesis.rst, 74ff6eb |
| Cells now (flow synthesis) | planned 46,679 logic cells (Gimpo-RAKE specification, Size) | 49,186 standard cells (46,745 logic cells by sign-off's count, 11,134 flip-flops) in the 1.1 synthesis; the layout is release 1.0's, 62,608 placed cells with the 22 spares now in use | r14, sign-off |
| Outline | the frozen die, 2,247.84 x 1,498.56 um | the frozen die; 53.94% starting utilization on it (r09), 60.56% after routing (flow, core less keep-out), 57.6% of the whole core (sign-off) | r12, check-outline, final.rpt, sign-off |
| Setup at the slow corner | met | +0.054 ns in functional mode, +23.679 ns in shift mode | r14, sign-off |
| Setup at the typical and fast corners | met | +2.007 ns and +2.443 ns | r14, sign-off |
| Hold, functional mode | met | +0.232 ns slow, +0.147 ns typical, +0.065 ns fast | r14, sign-off |
| Hold, shift mode | met | +0.263 ns slow, +0.147 ns typical, +0.065 ns fast | r14, sign-off |
| acc_loop slack | positive at both corners | +0.869 ns slow, +4.711 ns fast on the flow's extracted SPEF | r14, final.rpt, check-final |
| Clock skew and insertion | | core clock 0.556 ns skew and 2.684 ns mean arrival at the slow corner (sign-off) | r14, sign-off |
| Macro clock lead | about 0.8 ns | 0.890 to 0.944 ns at the slow corner (extracted) | r12, check_final.log |
| Global route overflow | none | none, in release 1.0's global route and in the change's | r14, 9_global_route.log of release 1.0, 16_metal_route_route.log |
| Detailed routing, routing check | no violation | 0 router violations; routing check pass | r14, sign-off |
| Antenna | none | pass | r14, sign-off |
| Electrical | within Liberty and SDC limits | pass at every corner in both modes, fanout included (the second patch had three nets at 9 and 10 loads) | r14, sign-off |
| Power on the workload, IR drop | 3% per rail | 103.2 mW (53.1 mW of it in the clock); 0.23% (2.8 mV) on VDD | r14, sign-off |
| Structure, equiv, rtl, crossings, size | pass | pass (equiv against the 1.1 synthesis; rtl: 10,925 of 11,056 registers proved, the rest on random runs; 57 crossings) | r14, sign-off |
| Placement, macros, grid, routing, SDC, corners, parasitics, clocks, constrained, exceptions, goals | pass | pass | r14, sign-off |
| LVS | clean | pass: 170,269 instances, 62,878 nets, 133 ports (the kit's memories as black boxes) | r14, sign-off |
| DRC | clean | pass: 0 errors in the kit's 862 rules; the memories are black boxes and density is not checked, as the tool notes | r14, sign-off |
| Frozen (metal-only change) | base layers, pins, pin order, outline, clock tree, ports, netlist but for the reconnected cells, and Via3 to TopMetal2 as in release 1.0 | 0 cells added, removed, resized or moved, 39 nets rerouted, 0 changes in every kept item and layer; 25 cells excepted (22 spares, 3 released cells with a moved pin) | r14, sign-off |
| Record | main figures within 2% of runs/signoff.csv | pass, 17 of 17 | r14, sign-off |
| Scan shift, four-state reset, outline, views, abstract, handoff and ACT_CTRL in one cycle | pass | pass: check-scan (9 chains, 11,134 flip-flops, chain 1 through the new register), check-reset-x, check-outline, check-final, check-views, check-abstract, check-meeting (4 of 4 proved), each with its -bad target | `make own-checks` in `make signoff`, r14 |

r14's sign-off run printed `SIGNOFF PASS gimpo_rake: 30 passed; not applicable: lock, rebuilt, levels,
faults` (`lock` has nothing to compare in a clean checkout without the locked limits file beside it),
the own checks all passed and make ended with exit 0 (runs/r14_signoff.txt). The release run, from the
project's checkout on r14's files, printed `SIGNOFF PASS gimpo_rake: 31 passed; not applicable:
rebuilt, levels, faults`, with `lock`, `frozen` and `record` passing (590 DRC rules there, the tool
leaving the kit's extra rules out of a release of over 10,000 cells; runs/r14_release_signoff.txt).
`rebuilt`, `levels` and `faults` have nothing to judge in this block.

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

## What is closed and what is open

Closed: every target in the table above, by `signoff` and the own checks, for release 1.1 by a single
pass at one commit from an empty build folder (r14), as release 1.0 was (r12). `frozen` keeps the
netlist and names each reconnected cell under `except`. The outcome of a handoff and an accepted
ACT_CTRL write in one cycle, which the ports cannot produce, is proved on the sequencer
(`check-meeting`). Also closed since release 1.0: `make signoff` fails when an own check fails (shown
with a damaged case file: sign-off passing, `own checks: some failed`, make exit 2); the ECO's timing
rounds fail on violations that their routing leaves (shown with 396 violations at one router
iteration); the two mutants once described as untestable are caught by the bench's check on when a
register access is answered; the hand-off netlist keeps the spares in use; the planned size is stated
in the specification from measurement, and the pending list is empty.

Open:

- CQI threshold writes (found while the bench's new check on register accesses was written): a CQI
  report is counted out for about 540 cycles after its chip step, and the pilot unit's busy signal
  does not cover that time, so a CQI_THR write in that window changes the thresholds of the report
  being counted. Release 1.0 behaves the same. The interface now gives the outcome as free (Gimpo-RAKE
  interface, Concurrent requests) and the bench leaves CQI records out of that check; an RTL fix
  (the count held in the pilot unit's busy signal) is not part of the metal-only change.
- The new register is not a scan cell; it is on chain 1 through a multiplexer of spare gates, which
  check-scan traces and shifts through. ATPG has not been run on the block.
- A shallower clock trunk of two stages (Design review, CR-4: 0.31 ns less insertion on an earlier
  placement, before repair) is not in the flow; the core clock's mean arrival is 2.684 ns at the
  slow corner.
- Why the ECO's timing rounds' electrical repair left the slews and capacitances that the
  electrical rounds mend is read from its results, not traced in the repair code (Gimpo-RAKE ECO on
  the routed database, Electrical rounds).
- The metal-only routing stage cannot change a net whose released wiring reaches Metal4 or above
  (8.7% of the nets); a patch must tap such signals elsewhere, as release 1.1's does.
- Release 1.1 was made in another form than the requirements' one (the frozen design's RTL and
  scripts kept as they are, the RTL change a patch in eco/ applied to a copy). It changed rtl/ itself,
  as its change request asked, and rebuilt release 1.0 from the files of its commit through the
  repository's history, so it is reproduced only from commit f6b5cd9. The next metal-only change takes
  the requirements' form (Gimpo-RAKE ECO on the routed database, Metal-only change).

## RTL freeze

The RTL is frozen at commit a457257 with FINGERS = 3: 48,312 cells after the flow's synthesis of the
time (45,846 logic cells, 10,809 flip-flops), die 2,247.84 x 1,498.56 um at 53.1% starting
utilization, core margin 10.08 um, keep-out 449.57 x 374.64 um in the north-west corner. The flow
pins that outline. Later RTL changes need a reason from a report, a review finding or a failing test.
One has been made since, for release 1.1: the change request for an activation-completed status bit
(STATUS[6]) and a revision field (INFO[11:8] = 1), so that software can tell that an armed activation
ended in a handoff and tell 1.1 silicon from 1.0. It adds one register in the handover sequencer and
two read terms in the register file, and is made in the released layout as a metal-only change
(Gimpo-RAKE ECO on the routed database, Metal-only change). The synthesis changes since the freeze (state machines kept in their encoding,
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
on the final layout but for `check-meeting`, which reads the RTL, and each has a target that shows it
failing on a damaged input.

| Check | Target | Fails on |
|---|---|---|
| Scan shift through every chain | `check-scan`, `check-scan-bad` | a chain that cannot be traced, has the wrong length or clock, or does not shift a pseudo-random pattern through in Icarus; a flip-flop without scan passes only where its data input follows one net of the chain in shift mode |
| Four-state reset | `check-reset-x`, `check-reset-x-bad` | any output unknown after both resets, from an all-unknown start in Icarus |
| Accumulator loop at both corners, clock insertion and skew, macro clock lead | `check-final`, `check-final-bad` | negative acc_loop slack at either corner, a missing figure, or a macro clock lead outside 0.8 +/- 0.3 ns |
| Outline, keep-out, macros, pins, scan chains and utilization | `check-outline`, `check-outline-bad` | any departure from the floorplan of the specification, a die or core other than the frozen ones |
| Abstract and pin order of a metal-only change | `check-abstract`, `check-abstract-bad` | an abstract LEF or pin order that differs from release 1.0's |
| A handoff and an accepted ACT_CTRL write in one cycle | `check-meeting`, `check-meeting-bad` | a handover sequencer in which STATUS[6] is not 0 after such a cycle, or not 1 after a handoff without an access, for either cell, from any register state (Yosys SAT proof over two cycles); or a premise that cannot be met. The two cannot meet at the ports, so the bench cannot show it |
| Hand-off views | `check-views` (with `-bad` targets for the GDS, LEF, pin order and Liberty models) | a GDS that embeds the memories' layout, an abstract with an obstruction or pin in the keep-out or anything on TopMetal2, a pin order that differs from the abstract, a Liberty model whose port arcs differ from the flat block's timing by more than 5 ps, a hand-off SDC that sources a file or names a path of this machine or times differently from the original |

The block is flat, so flat timing across a hierarchy, which the requirements name for partitioned
designs, has nothing to judge here.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, case check, the handoff and ACT_CTRL proof (`check-meeting`, `check-meeting-bad`), bench, coverage, mutants, flow through placement, floorplan check, early sign-off |
| `make cases` | regenerates tests/cases from the reference model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | the reference model's own tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow, one script per stage, databases in build/flow |
| `make cts`, `make route`, `make eco` | clock tree and its repair, global and detailed routing, the two timing and two electrical rounds on the extracted routed database with their incremental routing and antenna rounds; release 1.0 was built so, and release 1.1 does not use them |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make feed-points` | regenerates signoff/feed_points.toml, the IR-drop feed points, from the power grid |
| `make views` | the hand-off views in build/flow/views: GDS with the memories by reference, abstract LEF, netlists with and without physical-only cells, Liberty at the slow and fast corners, SPEF at both corners, SDC for each mode, pin order |
| `make own-checks` | the project's own checks of the final layout and their failing demonstrations: outline and scan chains (`check-outline`), accumulator loop slack at both corners and clock arrivals (`check-final`), scan shift simulation through every chain (`check-scan`), four-state reset simulation in Icarus (`check-reset-x`), hand-off views (`check-views`), abstract and pin order against release 1.0 (`check-abstract`), the outcome of a handoff and an accepted ACT_CTRL write in one cycle (`check-meeting`) |
| `make final` | the final stage on the database that `FLOW_FINAL_START` (flow/flow.mk) names: final database, netlist, DEF, SPEF and GDS |
| `make signoff` | rebuilds everything to the GDS and the views, then runs the project's own checks and every check of `signoff` (`SIGNOFF_JOBS` jobs) side by side; it fails when either fails, and the own checks' log (`build/flow/own_checks.log`) ends with whether they all passed. Each metal-only change with a configuration signoff/gimpo_rake_NAME.toml is then signed off the same way |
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
