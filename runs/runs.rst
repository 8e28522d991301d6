Runs
====

One row per run of the flow. Up to r04 timing is at placement with ideal clocks and the macros' clock
pins 0.8 ns early; from r05 it is after the clock tree with propagated clocks. All runs have scan
flip-flops in, 5% derates and 0.22 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS slow (ns)
     - TNS slow (ns)
     - acc_loop slow (ns)
     - Hold fast (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r00
     - 74ff6eb
     - synthesis only, FINGERS 3, 4, 5
     -
     -
     -
     -
     -
     -
     -
     - synthesis.rst
   * - r01
     - 5e33475
     - global placement
     - -7.449
     - -9,754.7
     - -1.351
     - +0.049
     - not run
     - not run
     - 1,061,157
     - r01_first_placement.rst
   * - r02
     - a457257
     - detailed placement
     - -0.335
     - -27.16
     - -0.180
     - +0.088
     - not run
     - not run
     - 1,149,800
     - r02_timing_pass_placement.rst
   * - r03
     - a457257
     - detailed placement (stage 7 again)
     - -0.063
     - -3.01
     - +0.014
     - +0.088
     - not run
     - not run
     - 1,149,617
     - r03_detail_place.rst
   * - r04
     - ca22112
     - detailed placement, clean checkout through ``.ci/run`` (eight threads, 32 minutes in all)
     - -0.063
     - -2.97
     - +0.014
     - +0.088
     - not run
     - not run
     - 1,149,617
     - this table; it repeats r03 from an empty build folder
   * - r05
     - a457257
     - clock tree trials, stopped before repair (thirteen forms)
     - -0.515 to -2.037
     -
     - -0.297 to -1.385
     -
     - not run
     - not run
     -
     - r05_clock_tree.rst
   * - r06
     - a457257
     - routed to the GDS with 11 router violations (flow commits 017766f, 0b572d9); sign-off run on it
     - -5.672 (sign-off)
     - -6,298 (sign-off)
     - -5.020 (own SPEF)
     - -0.410 (sign-off)
     - 0
     - 11 (router), 1 short (sign-off)
     - 1,348,600 (sign-off)
     - r06_first_full_pass.rst
   * - r07 trials
     - a457257
     - four placements judged at global route with ideal clocks
     - -0.739 to -1.278
     - -645.6 to -1,109.6
     - -0.584 to -0.751
     - +0.090
     - 0
     - not run
     -
     - r07_placement_trials.rst
   * - r07
     - a457257
     - routed clean to the GDS (flow commits 2ddca68, 7ff8760); sign-off run on it
     - -1.585 (own SPEF)
     - -1,852.9 (own SPEF)
     - -1.511 (own SPEF)
     - -0.036 (own SPEF)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,306,662 (final stage)
     - r07_routed.rst
   * - r08 trials
     - a457257
     - tree, ECO and placement trials on r07's databases
     - -0.927 (tree) to -2.058 (ECO)
     -
     - -0.880 (tree)
     - +0.050 (ECO)
     -
     - not run
     -
     - r08_closure.rst
   * - r08
     - a457257
     - routed clean to the GDS with two ECO rounds (flow commits e710093, 49caa46, e657477); sign-off run on it
     - -1.131 (own SPEF)
     - -805.9 (own SPEF)
     - -0.779 (own SPEF)
     - +0.057 (own SPEF)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,274,044 (final stage)
     - r08_closure.rst
   * - r09 trials
     - a457257
     - mapping, fence, rtl-check synthesis, spare cells and tree trials on scratch syntheses and r08's
       databases
     -
     -
     - +0.235 (fence, detailed placement)
     -
     -
     - not run
     -
     - r09_closure.rst
   * - r09
     - a457257
     - routed clean to the GDS from an empty build folder (flow commits 5011bfa, c2788bc, af42134);
       sign-off run on it
     - +0.054 (sign-off)
     - 0 (sign-off)
     - +0.868 (own SPEF)
     - +0.057 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,327,208 (final stage)
     - r09_closure.rst

   * - r10
     - a457257
     - r09's build to ``12_eco`` reused (stamps equal at 5e517db), then the electrical rounds
       ``13_eco`` and ``14_eco``, final stage, GDS and views with the scripts of commit 49e004e; one
       whole sign-off run on it
     - +0.054 (sign-off)
     - 0 (sign-off)
     - +0.869 (own SPEF)
     - +0.065 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,327,678 (final stage)
     - r10_closure.rst
   * - r11
     - a457257
     - ``make signoff`` at commit 3aea1ca from an empty build folder, taken up at the final stage at
       430ab46 (equal stage inputs) after the session ended; databases byte for byte r09's through
       ``12_eco`` and r10's from ``13_eco`` to the views; SIGNOFF PASS, own checks pass
     - +0.054 (sign-off)
     - 0 (sign-off)
     - +0.869 (own SPEF)
     - +0.065 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,327,678 (final stage)
     - r12_release.rst
   * - r12
     - a457257
     - the release run: ``make signoff`` at commit 430ab46 from an empty build folder in one pass
       (2 h 12 min to the end of sign-off); same sign-off figures and worst paths as r11; SIGNOFF PASS, own
       checks pass, then ``signoff run --release`` SIGNOFF PASS
     - +0.054 (sign-off)
     - 0 (sign-off)
     - +0.869 (own SPEF)
     - +0.065 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,327,678 (final stage)
     - r12_release.rst
   * - r13
     - fbf62df (release 1.1)
     - release 1.1: ``make signoff`` at commit 7cf9378 from an empty build folder: release 1.0
       rebuilt from 8412d79 (18 of 18 digests equal), the metal-only patch (22 spares, 39 nets on
       Metal1 to Metal3), final stage, views; sign-off ERROR in size and equiv (no 1.1 synthesis
       built), then ``make signoff`` at 8b7155a in the same folder: SIGNOFF PASS, 30 passed, own checks pass
     - +0.054 (sign-off)
     - 0 (sign-off)
     - +0.869 (own SPEF)
     - +0.065 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,327,678 (sign-off)
     - r13_release_1_1.rst
   * - r14
     - fbf62df (release 1.1)
     - release 1.1, the closing run: ``make signoff`` at commit a69a7a0 from an empty build folder in
       one pass (2 h 22 min): release 1.0 rebuilt (18 of 18 digests equal), patch, metal routing,
       final stage and views equal by SHA-256 to r13's; SIGNOFF PASS, 30 passed, ``frozen`` keeping
       the netlist; own checks pass; then ``signoff run --release`` SIGNOFF PASS
     - +0.054 (sign-off)
     - 0 (sign-off)
     - +0.869 (own SPEF)
     - +0.065 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,327,678 (sign-off)
     - r14_release_1_1.rst
   * - r15
     - fbf62df (release 1.1)
     - clock tree trials for release 1.2 on release 1.1's placement, four trees through global routing
       (T1 taken: ``buf_4`` leaves under ``buf_8``, 21.61 mW of tree clock power against 44.04)
     - -0.942 (T1, global route)
     - -44.66
     -
     - +0.100
     - 0
     - not run
     -
     - r15_tree_trials.rst
   * - r16
     - b731950 (release 1.2)
     - first full run of release 1.2, stopped at the clock tree: the accumulator file's fence pushed its
       cells outward in legalization (IR-8)
     -
     -
     - -5.4 (detailed placement), -3.1 (tree, before its repair)
     -
     - not run
     - not run
     -
     - r17_first_full_run.rst
   * - r17
     - b731950 (release 1.2)
     - full run and sign-off with the fence released before legalization; sign-off failed ``slack``
       (-0.097 ns, one endpoint) and ``clocks`` (171 ps of slew at the typical corner on one pin); its
       later checks were stopped
     - -0.097 (sign-off)
     - -0.097
     - +1.170 (own SPEF)
     - +0.053 (flow)
     - 0
     - 0 (router)
     -
     - r17_first_full_run.rst
   * - r18, r19
     - b731950 (release 1.2)
     - full runs of the electrical rounds' first fixes, stopped at global routing and at the tree when
       the next fix came
     -
     -
     -
     -
     -
     - not run
     -
     -
   * - r20
     - b731950 (release 1.2)
     - full run and sign-off at 9e5e17d from an empty build folder: 28 passed, ``record`` failed on the
       moved figures (then re-recorded), ``lock`` not applicable in a clone without the locked files;
       power 49.73 mW; own checks passed but check-views-sdc (10.4 ps on port slacks)
     - +0.045 (sign-off)
     - 0 (sign-off)
     - +1.170 (own SPEF)
     - +0.053 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,261,462 (sign-off)
     - r20_release_1_2.rst
   * - r21
     - b731950 (release 1.2)
     - release 1.2, the closing run: ``make signoff`` at commit 6703d28 from an empty build folder in
       one pass (2 h 11 min), with the locked files beside the checkout; SIGNOFF PASS, 30
       passed, ``lock`` and ``record`` among them; own checks pass; then ``signoff run --release``
       SIGNOFF PASS. Databases equal to r20's
     - +0.045 (sign-off)
     - 0 (sign-off)
     - +1.170 (own SPEF)
     - +0.053 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,261,462 (sign-off)
     - r21_release_1_2.rst
   * - r23
     - 94aa474 (release 1.3, first round)
     - the first layout at 6.510 ns, to the views by hand after the ECO's second round stopped on
       three shorts; both grades' sign-off failed (slack -0.116 ns at 6.510 ns, shift-mode
       removal, one capacitance, record)
     - -0.116 (flow, 6.510 ns)
     - -0.240 (flow)
     - +0.874 (own SPEF)
     - +0.046 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - (not recorded)
     - r23_first_grade_run.rst
   * - r24a
     - bf6b6e9
     - ``make signoff`` from an empty build folder; stopped in the first electrical ECO round (a
       clock driver sized twice)
     - -0.277 (after the second timing round, 6.510 ns)
     - -1.052
     - +0.420 (own SPEF)
     - +0.053 (flow)
     - 0
     - 0 (router)
     - 
     - r24_grade_closing.rst
   * - r24b
     - bf6b6e9, flow of ee86b47 and 7600727
     - r24a's databases to the clock stage, then setup repair at global routing; final layout,
       own checks pass, sign-off of both grades with ``--record``: 28 passed, ``clocks`` failed
       (one clock pin at 151.6 ps)
     - +0.080 (sign-off, 6.510 ns)
     - 0 (sign-off)
     - +0.449 (own SPEF)
     - +0.050 (sign-off)
     - 0
     - 0 (router); sign-off DRC pass
     - 1,386,174 (sign-off)
     - r24_grade_closing.rst
   * - r24c
     - as r24b, flow of 2863ccc
     - r24b's databases to the second timing round, then the mended electrical rounds; sign-off
       slack, clocks, electrical, routing, LVS and power pass at both grades
     - +0.080 (sign-off, 6.510 ns)
     - 0 (sign-off)
     - +0.449 (own SPEF)
     - +0.050 (sign-off)
     - 0
     - 0 (router)
     - 1,386,229 (sign-off)
     - r24_grade_closing.rst
   * - r26
     - 627cfd5 (flow inputs of daff8ec)
     - release 1.3's single make signoff pass: both grades SIGNOFF PASS, own checks all passed, make exit 0
     - +0.080 (sign-off, 6.510 ns); +0.804 at 7.234 ns
     - 0 (sign-off)
     - +0.449 (own SPEF)
     - +0.050 (sign-off)
     - 0
     - 0 (router)
     - 1,386,200 (sign-off)
     - README, Release 1.3
   * - r27
     - 9032758
     - global routing, then stopped in detailed routing; first run of release 1.4's RTL
     - -0.791 (global routing, 6.510 ns)
     - -23.437
     - +0.388
     - +0.100
     - 0
     - not run
     - 1,442,660 (global routing)
     - r27_release_1_4_trial.rst
   * - r27-gr
     - 9032758, global routing of 5e3e30e
     - global routing again on r27's clock-stage database, the repair after the string removal allowed to buffer
     - +0.102 (global routing, 6.510 ns)
     - 0
     - +0.388
     - +0.100
     - 0
     - not run
     - not read
     - r27_release_1_4_trial.rst
   * - r28
     - f205337 (flow inputs of 5e3e30e), r27's build folder
     - detailed routing, four ECO rounds, final database and views; own checks and both grades' sign-off with --record
     - +0.080 (flow, extracted, 6.510 ns)
     - 0
     - +0.572 (own SPEF)
     - +0.040 (flow, extracted)
     - 0
     - 0 (router)
     - 1,442,368 (flow)
     - r28_release_1_4_layout.rst
   * - r29
     - 37d2e4d, r28's build folder to 12_eco
     - the electrical rounds again with the worst-pin repair, final database and views; sign-off electrical and slack only
     - +0.080 (sign-off, 6.510 ns); +0.804 at 7.234 ns
     - 0
     - +0.572 (own SPEF)
     - +0.040 (sign-off)
     - 0
     - 0 (router)
     - 1,442,375 (flow)
     - r28_release_1_4_layout.rst
   * - r30
     - e2295fd
     - make signoff at eight threads from an empty build folder; ended by a restart of the machine during detailed routing, build folder lost
     - +0.085 (flow, global route, 6.510 ns)
     - 0
     - +0.286 (flow, global route)
     - +0.099 (flow, global route)
     - 0
     - not reached
     - -
     - r31_release_1_4_layout.rst
   * - r31
     - e2295fd
     - make signoff at 14 threads from an empty build folder: release 1.4's layout, views, own checks (all passed) and both grades' sign-off (all passed but record, against r28's figures); then both grades' sign-off with --record
     - +0.073 (sign-off, 6.510 ns); +0.797 at 7.234 ns
     - 0
     - +0.563 (own SPEF)
     - +0.052 (sign-off)
     - 0
     - 0 (router)
     - 1,441,140 (sign-off)
     - r31_release_1_4_layout.rst
   * - r32
     - 3b02c22 (flow inputs of e2295fd), r31's build folder
     - release 1.4's make signoff pass: own checks all passed, both grades SIGNOFF PASS with record compared against r31's figures
     - +0.073 (sign-off, 6.510 ns); +0.797 at 7.234 ns
     - 0
     - +0.563 (own SPEF)
     - +0.052 (sign-off)
     - 0
     - 0 (router)
     - 1,441,140 (sign-off)
     - r31_release_1_4_layout.rst
   * - r33
     - c17b980 (flow of ef05929, ECO rounds of aa15834 and cee8e51)
     - release 1.5 from an empty build folder: make signoff to the views (stopped at the first ECO round for trials, and once by the second electrical round's error), then both grades' sign-off with --record (SIGNOFF PASS each, record not compared) and the own checks (all passed after the final utilization bound)
     - +0.039 (sign-off, 6.510 ns); +0.763 at 7.234 ns
     - 0
     - +0.626 (own SPEF)
     - +0.052 (sign-off)
     - 0
     - 0 (router)
     - 1,471,711 (sign-off)
     - r33_release_1_5.rst
   * - r34
     - d554b17 (flow inputs of cee8e51), r33's build folder
     - release 1.5's make signoff pass: own checks all passed, both grades SIGNOFF PASS with record compared against r33's figures, make exit 0
     - +0.039 (sign-off, 6.510 ns); +0.763 at 7.234 ns
     - 0
     - +0.626 (own SPEF)
     - +0.052 (sign-off)
     - 0
     - 0 (router)
     - 1,471,711 (sign-off)
     - r33_release_1_5.rst
   * - r35
     - c628e77 (RTL and flow inputs of release 1.5)
     - no flow stage: sign-off's coverage and mutants checks of both grades with ``reset_estimates`` in the second bench, both passed (coverage 99.73% lines, 99.36% branches; mutants 28 of 30 and 19 of 20)
     -
     -
     -
     -
     -
     -
     -
     - r35_second_bench.txt
   * - r36
     - ef352bc (flow stages built at d42ba1c, whose stage inputs are the same)
     - release 1.5 rebuilt by make signoff from an empty build folder, with ``reset_estimates`` in the second bench: own checks all passed, both grades SIGNOFF PASS with record compared against r33's figures, make exit 0
     - +0.039 (sign-off, 6.510 ns); +0.763 at 7.234 ns
     - 0
     - +0.626 (own SPEF)
     - +0.052 (sign-off)
     - 0
     - 0 (router)
     - 1,471,711 (sign-off)
     - r36_signoff.txt

The picture ``layout_change.png`` is of r13 (the changed shapes in red, from ``make mask-diff``), ``layout_placed.png`` of r20
(with the 343 clock gates as black squares) and ``layout_routed.png`` of r33 (r31's is ``r31_layout_routed.png``, r25's ``r25_layout_routed.png``, r23's ``r23_layout_routed.png``); earlier versions of the
last two, of releases 1.0 (r09, r10) and of r28, are in the repository's history. Flip-flops are coloured by unit (blue cell 0
fingers, teal cell 1 fingers, red accumulator file, orange pilot unit, purple combiners, green
sequencer, brown register file and ring node, yellow sample buffer and timing, dark grey memory pin
registers); combinational cells lose their unit's name in flat synthesis and are grey. Macros are
hatched and the keep-out is the empty north-west corner.
