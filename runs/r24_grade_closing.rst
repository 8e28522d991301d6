Runs r24a to r24c and r25: closing the 153.6 MHz grade
======================================================

Run r24a is ``make signoff THREADS=8 SIGNOFF_JOBS=14`` in a clean clone of commit bf6b6e9 with an
empty build folder, started at 23:04 UTC on 2026-12-23. Its RTL and flow are those of the Release
1.3 plan with the fixes that r23 and trial t9 showed (Gimpo-RAKE specification, Speed grades). It
stopped in its first electrical ECO round. Trials r24b and r24c reuse r24a's databases up to the
clock stage, which are the same for every later commit since no input of those stages changed, and
rebuild the rest with the changes below. Run r25 is the closing run.

Global routing
--------------

After the clock stage r24a's setup repair, on placement estimates, left -0.130 ns at the slow corner.
On the global routing estimates the same layout was at -0.598 ns, with 144 endpoints failing
(TNS -28.0 ns), and global routing repaired only slews, capacitances and hold. The failing
endpoints, read from the stage's database with the routing estimates (scratch script, slow corner,
153.6 MHz constraints), were mostly across units::

  from unit        to unit        count   worst ns   total ns
  u_comb_0         u_comb_0         15    -0.598     -3.111
  u_comb_1         u_acc            20    -0.529     -5.067
  u_step           u_seq            10    -0.504     -2.411
  u_comb_0         u_acc             5    -0.409     -1.547
  u_step           (fingers, combiners, sample buffer, cell timing)
                                    24    -0.407     -6.1
  u_timing_1       u_timing_1       14    -0.321     -2.367
  u_regs           u_regs           16    -0.191     -1.867

The combiners' read codes reach the accumulator file's addend registers across the die, and
``u_step.step_parity`` reaches every unit that starts a chip step. These paths run through strings
of ``sg13g2_buf_1`` placement buffers and small gates driving long wires, which the placement
estimate undercounts. The worst path within a unit, ``u_comb_0.factor_b`` to ``nibble_b``, had an
``sg13g2_o21ai_1`` at 1.0 ns into its wire.

The flow now repairs setup at global routing on the routing estimates, before detailed routing, and
removes rebuffer strings as the clock stage does (commit ee86b47). Trial r24b ran that stage on
r24a's clock-stage database:

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, 153.6 MHz)
     - r24a
     - r24b
   * - Global routing, worst and total
     - -0.598 ns, -27.97 ns
     - -0.260 ns, -0.27 ns
   * - Routed, before the ECO rounds
     - -0.585 ns, -4.21 ns
     - -0.426 ns, -0.53 ns
   * - After the first timing round
     - -0.071 ns (hold +0.052 ns)
     - +0.083 ns (hold +0.052 ns)
   * - After the second timing round
     - -0.277 ns, -1.05 ns
     - +0.080 ns
   * - ``acc_loop`` routed before the ECO rounds
     - +0.429 ns
     - +0.449 ns

ECO rounds
----------

Both r24a and r24b stopped in their first electrical round. Two slow register clock pins hung on
one tree net; the first sized its driver from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, and the second,
read before that change, then found an ``sg13g2_buf_16`` and stopped the round. A driver is now
sized once a round (commit 7600727), and r24b went on to the final layout.

r24b's sign-off failed one check at both grades, ``clocks``: ``u_comb_1.weighted_i[8]`` at
151.6 ps at the typical corner (limit 150 ps). That register hangs straight from a tree net about
570 um long whose driver was already ``sg13g2_buf_16``; at the slow corner, which the flow times,
the pin was at 192 ps, under the round's stand-in of 200 ps. The same round took the fast corner's
hold from +0.050 to +0.009 ns, since it inserted buffers after hold delay cells. Each electrical
round now holds clock pins to 180 ps at the slow corner, moves a pin whose driver cannot be sized
to the nearest tree buffer on its net, and repairs hold to the ECO's margin (commit 2863ccc). Trial
r24c reran the electrical rounds of r24b so: its second round moved ``u_comb_1.weighted_i[8]`` to
``clknet_leaf_69_u_comb_1.u_gate.gated_clk`` (172 um away) and ``u_pilot.increment[19]`` to
``clknet_leaf_32_u_pilot.u_gate.gated_clk`` (156 um), and routed with 0 violations.

The ECO's second timing round made r24a worse, from -0.071 to -0.277 ns. Its new worst path runs
from ``u_comb_0.slot_a`` through eight buffers, ``fanout24017`` (an ``sg13g2_buf_1`` at 0.99 ns)
among them. That buffer is one of the ten that the round's electrical repair inserted for fanout
and slew on Steiner estimates before its timing repair; on the routed wire it is too weak. In r24b
and r24c the round moved no buffer and changed 14 nets, and setup went from +0.083 to +0.080 ns.

Sign-off of the trials
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r24b, 138.24 MHz
     - r24b, 153.6 MHz
     - r24c, 138.24 MHz
     - r24c, 153.6 MHz
   * - Verdict
     - 28 passed; failed ``clocks``
     - 28 passed; failed ``clocks``
     - 8 checks run, all passed
     - 3 checks run, all passed
   * - Setup slow / typical / fast (func)
     - +0.804 / +2.119 / +2.531 ns
     - +0.080 / +1.395 / +1.807 ns
     - +0.804 / +2.127 / +2.536 ns
     - +0.080 / +1.403 / +1.812 ns
   * - Hold slow / typical / fast (func)
     - +0.122 / +0.078 / +0.050 ns
     - the same
     - +0.122 / +0.078 / +0.050 ns
     - the same
   * - Hold, shift mode, fast
     - +0.042 ns
     - +0.042 ns
     - not run
     - not run
   * - Register clock pin slew
     - 151.6 ps (fail)
     - 151.6 ps (fail)
     - pass
     - pass
   * - Core clock skew, mean arrival (slow)
     - 0.985 ns, 3.19 ns
     - the same
     - 0.985 ns
     - the same
   * - Power on the workload
     - 55.26 mW
     - 61.14 mW
     - 55.26 mW
     - 61.14 mW

r24b's two runs were ``signoff run ... --record``, which wrote runs/signoff.csv for both
configurations (commit daff8ec). r24c ran ``slack``, ``clocks``, ``electrical``, ``routing``,
``lvs``, ``power``, ``size`` and ``placement`` for the 138.24 MHz grade and ``slack``, ``clocks`` and
``power`` for the 153.6 MHz grade; its setup and hold lie within 9 ps, and its power within 0.01 mW, of r24b's
record. The own checks passed on r24b's final layout (``make -k own-checks``, exit 0), with
``check-final`` giving ``acc_loop`` +0.449 ns at the slow corner and macro clock leads of 0.673 to
0.702 ns.

Closing run r25
---------------

r25 is ``make signoff THREADS=8 SIGNOFF_JOBS=7`` in a clean clone of commit daff8ec with an empty
build folder and the locked files beside it, started at 02:22 UTC on 2026-12-24. Synthesis to the
final layout took 2 h 11 min; its clock-stage database equals r24a's, and its final database and
netlist equal r24c's byte for byte (``cmp``), so r24c's figures above are r25's. The sign-off of both
grades and the own checks then ran side by side. ``signoff run --release`` of both configurations
ran on r25's files from the same checkout, started by hand while the make's sign-off ran.

With four sign-off runs on the machine at once, memory ran out at about 05:10 UTC and the kernel killed
the make's 138.24 MHz sign-off (``Out of memory: Killed process 14138 (python3)``, 5.8 GB resident),
so ``make signoff`` did not exit 0. The 153.6 MHz release run was stopped by hand to free memory and
started again once the 138.24 MHz release run had ended. Verdicts on r25's files:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, 153.6 MHz
     - ``SIGNOFF PASS gimpo_rake_153p6mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with `lock` and `record` (17 of 17) passing`
   * - ``make signoff``, 138.24 MHz
     - killed (out of memory), no verdict
   * - ``make signoff``, own checks
     - all passed (check-outline, check-final, check-scan, check-reset-x, check-views,
       check-abstract, check-meeting, check-grade-sdc, each with its ``-bad`` target)
   * - ``--release``, 138.24 MHz
     - ``SIGNOFF PASS gimpo_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults``;
       ``record`` 17 of 17
   * - ``--release``, 153.6 MHz
     - ``SIGNOFF PASS gimpo_rake_153p6mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults``

The verdict lines of the three sign-off runs are in runs/r25_signoff.txt. One ``make signoff`` pass
that exits 0 remains to be made; the flow repeats at eight threads, so it
is expected to give these files again.

.. list-table:: Before and after, slow corner unless named
   :header-rows: 1

   * - Figure
     - Release 1.2 (r21) at 6.510 ns (r22)
     - r23, final
     - r25, 138.24 MHz
     - r25, 153.6 MHz
   * - Setup, functional
     - -0.679 ns, 884 endpoints
     - -0.116 ns (flow)
     - +0.804 ns
     - +0.080 ns
   * - Hold, functional, fast corner
     - +0.053 ns
     - +0.046 ns
     - +0.050 ns
     - +0.050 ns
   * - ``acc_loop``, slow corner, from the loop's input registers
     - -0.194 ns
     - +0.874 ns (entries only, flow)
     - +1.173 ns (sign-off)
     - +0.449 ns (sign-off and flow)
   * - Core clock skew (sign-off)
     - 1.305 ns
     - 1.247 ns (flow)
     - 0.985 ns
     - 0.985 ns
   * - Power on the workload
     - 49.73 mW at 7.234 ns
     - 53.08 mW
     - 55.26 mW
     - 61.14 mW
   * - Placed cells
     - 58,489
     - 60,450
     - 65,005
     - 65,005

The worst paths of both grades at the slow and fast corners are in runs/r25_worst_paths_138p24mhz.txt
and runs/r25_worst_paths_153p6mhz.txt, cut from sign-off's timing reports by runs/excerpt_paths.py.
At 6.510 ns the worst setup path is ``u_comb_0.scch_add`` to ``u_comb_0.issue_word[4]`` (+0.080 ns)
and the worst ``acc_loop`` path launches from the input register ``u_acc.select_i_low[31]``
(+0.449 ns). The clock tree's skew and mean insertion are the same at both grades, since the tree
does not depend on the period: 0.985 ns and 3.19 ns at the slow corner (sign-off), 1.034 ns and
3.349 ns over the registers in the flow's clock report (``final.clock.rpt``), whose macro leads are
0.673 to 0.702 ns. The layout picture is runs/r25_layout_routed.png.

What was not checked: the skew allowance of 0.5 ns is missed (tb/pending, clock_skew_1_3); ATPG was
not run; the 153.6 MHz power figure paces a chip every 36 cycles, not 40, and is an upper bound.
