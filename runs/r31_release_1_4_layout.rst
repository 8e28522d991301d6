Run r31: release 1.4's layout with the registered ring outputs, and its sign-off
==================================================================================

Run r31 is ``make signoff THREADS=14 SIGNOFF_JOBS=7`` in a clean clone of commit e2295fd with an
empty build folder and the locked files beside it, from 12:43 UTC on 2026-12-25, with nothing else
running on the machine. It builds release 1.4 from synthesis: the RTL of e2295fd, whose ring node
drives ``ring_out_data`` straight from its output register (Gimpo-RAKE interface, Ports), with the
flow of commit 37d2e4d (the electrical rounds that also take the worst pin of each check). The
flow's scripts, constraints and settings are those of r28 and r29; only the RTL differs.

Run r30, the same command at eight threads in another clean clone of e2295fd, started at 09:46 UTC
the same day and was ended by a restart of the machine during the antenna repair of detailed
routing; its build folder and log did not survive. The log, read before the restart, had given
the same figures as r31's below up to global routing (setup +0.085 ns, 68,338 cells, 0.900 ns of
clock skew) and the same 27,631 violations after the first iteration of detailed routing; nothing
else of r30 is used. r31 runs at 14 threads, since it had the machine to itself.

Synthesis to detailed routing
-----------------------------

Each stage's report (flow constraints, 6.510 ns; before detailed routing on estimated wires; ns)::

  stage                          setup slow   TNS slow   acc_loop slow   hold fast   cells    utilization
  floorplan (ideal clocks)        -281.087       -            +1.747       -0.026    52,758     51.41%
  global placement                  -2.213    -170.696        -0.562       +0.050    57,220     58.33%
  placement repair                   0.000       0          +0.007       +0.091    62,437     59.58%
  detailed placement                -0.003      -0.017        -0.003       +0.088    62,773     59.74%
  clock tree, before its repair     -0.477     -57.813        -0.244       -0.161    66,803     63.23%
  clock tree                        +0.046       0          +0.046       +0.097    67,975     63.92%
  global route, before its repair   -0.712     -28.478        +0.265       -0.040    67,975     63.92%
  global route                      +0.085       0          +0.286       +0.099    68,338     64.10%

The floorplan's setup figure is with ideal clocks and no wires, before the flow's buffering; it is
not a measure of the layout. Synthesis gave 52,765 cells, of them 50,624 logic cells, 2,139 buffers
and 12,315 flip-flops (1_synth.rpt). Global routing left no overflow. The core clock spreads over
0.886 ns of the registers' arrivals at the slow corner after the clock tree and 0.900 ns after
global routing (the flow's clock report).

Detailed routing took 12.5 minutes to 0 violations (27,631 after the first iteration). The
antenna check then found 36 nets; after their repair and the second route, 4 remained for the ECO
rounds, and the router left 0 violations.

The ECO rounds
--------------

Timing on the extracted layout, from each round's report of its starting database (6.510 ns, the
flow's constraints; ns)::

  round          start            setup slow   TNS slow   hold slow   hold fast
  11_eco         detailed route     -0.062      -0.165      -0.090      -0.075
  12_eco         11_eco             -0.380      -7.411      +0.176      +0.023
  13_eco         12_eco             -0.097      -0.097      +0.172      +0.049
  14_eco         13_eco             +0.073       0           +0.172      +0.052
  final          14_eco             +0.073       0           +0.172      +0.052

- 11_eco, timing: repair_design inserted 25 buffers on 45 nets and sized one cell; the setup
  repair sized 5 cells and swapped one pin, to +0.076 ns on the extracted wires and the wire-load
  estimate of the new nets; the hold repair inserted 90 buffers; 238 nets changed, 123 of them
  routed again, and one antenna round (11 nets). After routing, the worst path ran from
  ``u_comb_1.acc_valid`` to the accumulator file's ``select_q_high[42]`` at -0.380 ns, with 0.976 ns
  in ``_69470_`` (``sg13g2_nand2b_2``), one of the drivers for which the round's repair printed
  "makeBufferedNet failed".
- 12_eco, timing with the far buffers moved: 3 buffers moved to their drivers; repair_design
  inserted 7 buffers on 30 nets; the setup repair sized 3 cells and swapped one pin (-0.380 to
  -0.068 ns estimated, -0.097 ns routed); the hold repair inserted 4 buffers; 35 nets changed, two
  antenna rounds (5 and 1 nets).
- 13_eco, electrical: 21 slew and capacitance misses (5 of them clock pins over 0.180 ns): 9
  drivers sized, 7 buffers inserted, 3 clock buffers sized; setup +0.073 ns after routing.
- 14_eco, electrical: no miss left, nothing to repair.

The final database (flow report, extracted parasitics; the flow's clock report over the
registers)::

  slow     setup      clk          0.073      0.000
  slow     setup      acc_loop     0.563      0.000
  slow     hold       clk          0.172      0.000
  fast     hold       clk          0.052      0.000
  fast     hold       acc_loop     0.105      0.000

  clock     corner registers    min_ns   mean_ns    max_ns   skew_ns
  clk       slow       12264     2.665     3.316     4.078     1.413
  clk       fast       12264     1.007     1.271     1.579     0.571

68,590 cells are placed (68,521 in r28, 65,005 in release 1.3's r25), cell area 1,441,140 um2,
64.19% of the core. The core clock spreads over 1.413 ns of the registers' arrivals at the slow
corner, against 1.359 ns in r28 and 1.034 ns in r25; the specification's 0.5 ns allowance at 6.510
ns stays unmet (tb/pending, clock_skew_1_3). Synthesis to the final database and views took 1 h 37
min (12:43 to 14:20 UTC).

The picture runs/layout_routed.png is r31's (``make picture-routed``); r28's is in the
repository's history, release 1.3's (r25) is runs/r25_layout_routed.png.

Sign-off
--------

``make signoff`` then ran the own checks and the sign-off of both grades (``signoff run CONFIG -j 7``,
side by side) on the final files, from 14:20 to 15:13 UTC. The own checks' log ended with "own
checks: all passed": check-scan (9 chains, 12,315 flip-flops), check-reset-x, check-outline,
check-final (acc_loop +0.563 ns slow and +4.113 ns fast at 6.510 ns; the memories' clock leads
0.629 to 0.685 ns at the slow corner), check-views with ``check-views-lib`` passing, check-abstract
(pins and pin order equal to release 1.1's), check-meeting, check-grade-sdc and
check-registered-outputs (82 output bits straight from a flip-flop), each with its -bad target.
``check-views-lib``, which failed on r28's models, passes: the ring outputs now come straight from
their register. The last lines of the two sign-off runs::

  SIGNOFF FAIL gimpo_rake (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL gimpo_rake_153p6mhz (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

so make exited 2. The one failing item, at both grades::

  fail excepted_endpoints 264, recorded as 272 (within 0.02)

A count is compared exactly. runs/signoff.csv held r28's figures: 272 endpoints under a timing
exception there, 264 here. Between r28's flow inputs and r31's the only RTL change is the ring
node's of commit e2295fd, whose output register replaces three flip-flops and the gates behind
them; which eight endpoints left the count was not traced. Every other recorded figure was
within 2% of r28's. Every other check passed at both grades, among them bench (16 of 16), gatesim
(24 of 24), coverage, mutants, equiv (12,315 of 12,315 registers), lvs (169,550 instances, 68,832
nets, 133 ports), drc (0 errors in 862 rules), routing, antenna, electrical (19 of 19), slack (42 of
42), power, ir, clocks and crossings (58).

Since the RTL change moved a recorded figure, ``signoff run CONFIG --record -j 7 --out
build/signoff/rec_NAME`` was run for each grade on r31's files, side by side (15:14 to 16:17 UTC).
They printed::

  SIGNOFF PASS gimpo_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS gimpo_rake_153p6mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the same figures as r31's ``make signoff``, and runs/signoff.csv now holds them. With
``--record`` the ``record`` check writes in place of comparing, so these runs are no sign-off of
the release; the ``make signoff`` pass that compares the figures is run r32, below.

Figures (sign-off, both grades on the same files):

.. list-table::
   :header-rows: 1

   * - Figure
     - 138.24 MHz (7.234 ns)
     - 153.6 MHz (6.510 ns)
   * - Setup slack, slow corner, functional
     - +0.797 ns
     - +0.073 ns
   * - Setup slack, typical and fast corners (worst of register and output paths)
     - +2.413 and +2.683 ns
     - +1.689 and +1.959 ns
   * - Hold slack slow / typical / fast (functional)
     - +0.172 / +0.104 / +0.052 ns
     - the same
   * - Power on the workload (clock / sequential / combinational / macros)
     - 56.03 mW (22.21 / 26.91 / 4.29 / 2.63)
     - 62.02 mW (24.63 / 29.78 / 4.72 / 2.89)
   * - IR drop, worst rail
     - 0.16% (1.89 mV)
     - 0.18% (2.11 mV)
   * - Core clock skew, mean arrival (slow), port registers' skew
     - 1.346 ns, 3.158 ns, 0.211 ns (at most 0.5)
     - the same tree
   * - Cells at synthesis (sign-off's count), logic cells, registers
     - 52,758, 50,617, 12,315
     - the same
   * - Cell area, wire length
     - 1,441,140 um2, 4.799 m
     - the same
   * - Timed endpoints, excepted endpoints
     - 72,752, 264
     - the same
   * - bench symbol_cycles, bench_cycles
     - 512, 196,882
     - the same
   * - Lines and branches (with the second bench; the twelve runs alone)
     - 99.73% and 99.36%; 99.4% and 98.6%
     - the same
   * - Mutants, all and control (with the second bench; the twelve runs alone)
     - 29 of 30 and 19 of 20; 96.7% and 90.0%
     - the same

The survivors are the macro read strobe of ``u_scch_1`` and the fifth open step of the step
control, both listed in tb/README.rst. The worst paths of each group are in
runs/r31_worst_paths_138p24mhz.txt and runs/r31_worst_paths_153p6mhz.txt (``runs/excerpt_paths.py``).

Run r32: the make signoff pass against r31's figures
----------------------------------------------------

Run r32 is ``make signoff THREADS=14 SIGNOFF_JOBS=7`` in the same clone, pulled to commit 3b02c22
(runs/signoff.csv with r31's figures), on r31's build folder, from 16:18 to 17:23 UTC. The flow
inputs of 3b02c22 equal those of e2295fd, so make found every stage up to date by its content
stamps and went straight to the own checks and the sign-off of both grades. The own checks' log
ended with "own checks: all passed", and the sign-off runs printed::

  SIGNOFF PASS gimpo_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gimpo_rake_153p6mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``lock`` and ``record`` (17 of 17 items) among the passed and the figures line of each grade
equal to r31's. make's log holds no error line. Then ``signoff run CONFIG --release -j 4`` of both grades on the
same files, side by side with a CI run on a clean clone of 3b02c22 (17:24 to 18:14 UTC), printed::

  SIGNOFF PASS gimpo_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gimpo_rake_153p6mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the release bars: lines 99.43% and branches 98.63% by the twelve runs, mutants 29 of 30 and
18 of 20 in control (90%), and the release DRC deck of 590 rules. The CI run printed "ci: 15
passed, 0 failed" and exited 0 after 32 minutes.
