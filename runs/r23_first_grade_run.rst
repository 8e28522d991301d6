Run r23: the first layout at 6.510 ns
=====================================

r23 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit 94aa474 with an empty
build folder and the locked files beside it, started at 19:06 UTC. Its RTL has the first round of
release 1.3's changes (pilot unit, combiners and step control, register file, sample buffer, fingers
and cell timing) and its tree the tap buffers of trial t2. It was a deciding run, not a closing one:
the changes that it showed to be needed were made while it ran.

The second timing round of the routed-database ECO (``12_eco``) stopped with three Metal4 shorts
beside a VDD strap (``eco: 3 routing violations remain``), so ``make signoff`` ended with exit 2 at
20:51. The round's database was routed once more by hand without the router's iteration limit
(a scratch script on ``12_eco_failed.odb``: 0 violations, 0 antenna violations) and written as
``12_eco.odb``, and ``make views`` then carried the run on from the electrical rounds. The flow
now does that route itself (commit 7584fd5).

Routed timing before the ECO rounds
-----------------------------------

On the routed database with its extracted parasitics (``10_detail_route.odb``, slow corner, the
153.6 MHz constraints), only 56 endpoints fail, against 884 on release 1.2's layout (r22). The clock
skew at global routing was 1.163 ns, the mean arrival 3.325 ns. ``flow/grade_timing.tcl`` and
``flow/grade_table.py`` give (the ``acc_loop`` class counts the loop's input registers as launch
points)::

  r23 routed before the ECO rounds, slow setup: 56 endpoints below +0.000 ns of 34209
    path class                             unit (endpoint)   count    worst     total
    acc_loop                               all                   0   +0.486    +0.000
    SRAM read                              all                   0   +0.735    +0.000
    macro input                            all                   0   +2.536    +0.000
    port                                   all                   0   +0.957    +0.000
    clock gate enable                      all                   0   +0.117    +0.000
    register to register, within a unit    all                   2   -0.035    -0.045
                                           u_pilot               2   -0.035    -0.045
    register to register, across units     all                  54   -0.766   -12.657
                                           u_bank_1_0            8   -0.766    -3.716
                                           u_acc                23   -0.659    -4.003
                                           u_bank_1_1            2   -0.642    -1.102
                                           u_bank_0_1           19   -0.411    -3.710
                                           u_timing_1            2   -0.122    -0.125
    startpoint register (bits merged)                       count    worst
    u_step.bus_addr_q                                          22   -0.659
    u_seq.settle                                               19   -0.411
    u_comb_1.retire_use                                         8   -0.766
    u_comb_1.load_target                                        2   -0.642
    u_step.step_parity                                          2   -0.122
    u_pilot.total_low                                           2   -0.035
    u_step.tpc_left                                             1   -0.017
  

Every failing group is a register whose loads lie far across the die, reached through chains of
``sg13g2_buf_1`` placement buffers. Each has been fixed in the RTL since (ideal-clock arrival on the
synthesized netlist, before and after):

.. list-table::
   :header-rows: 1

   * - Group (r23 endpoints, worst)
     - Cause
     - Fix
   * - ``u_step.bus_addr_q`` to the accumulator file's request registers (22, -0.659 ns)
     - the register bus's entry decode in front of the file's pick and group decode
     - the bus request registered in the wait cycle and first in the request mux (3.42 to 1.96 ns)
   * - ``u_comb_1.retire_use`` and ``load_target`` to the far banks' write data (10, -0.766 ns)
     - one select register for the data of every memory, and load arbitration in front of the data
       multiplexer
     - kept copies of each memory's selects, loaded a cycle ahead (1.80 to 0.94 ns)
   * - ``u_seq.settle`` to ``u_bank_0_1``'s mask pin registers (19, -0.411 ns)
     - the sequencer's request to combiner 0 was a gate driving 590 um of wire
     - the request from a register beside the combiner, with a kept copy for the sequencer
       (2.43 to 1.74 ns)
   * - ``u_pilot.total_low`` to the sums' write (2, -0.035 ns)
     - the low half's carry through a 16-bit increment and the saturation
     - the high half formed with a carry in, in the add cycle (3.77 to 1.64 ns)
   * - ``u_step.step_parity`` and ``tpc_left`` (3, -0.122 ns)
     - not changed
     - left to the ECO rounds

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Stage report (slow setup)
     - WNS (ns)
     - TNS (ns)
   * - global routing (``9_global_route.rpt``)
     - -0.747
     - -98.8
   * - routed, before the ECO (``11_eco_routed.rpt``)
     - -0.792
     - -9.42
   * - after the first timing round (``12_eco_routed.rpt``)
     - -0.378
     - -0.96
   * - after the second timing round (``13_eco_routed.rpt``)
     - -0.824
     - -8.23

The second round, which moves the buffers of the worst paths to their drivers, made the layout worse.
Its worst path after it was ``u_regs.out_shift_q[0]`` to ``u_seq.u_round_q.biased[15]`` (-0.824 ns), a
configuration register whose output crosses the die through ``sg13g2_buf_1`` fanout buffers.

The two electrical rounds then mended the slews and capacitances on those paths, and the final
database reads (``final.rpt``, the flow's extraction, 6.510 ns)::

  corner   check      group       wns_ns     tns_ns
  slow     setup      all         -0.116     -0.240
  slow     setup      acc_loop      0.874      0.000
  slow     hold       all          0.127      0.000
  fast     setup      all          1.942      0.000
  fast     hold       all          0.046      0.000

The one failing group left is ``u_regs.out_shift_q`` to ``u_seq.u_round_q.biased`` (the OUT_SHIFT
register's fan-out across the die, -0.116 ns). The clock report (``final.clock.rpt``) gives the core
clock 1.247 ns of skew at the slow corner (2.623 to 3.869 ns, mean 3.257 ns) and 0.440 ns at the fast
corner, and the macros lead the mean register arrival by 0.772 to 0.817 ns at the slow corner. The
final database has 60,450 cells, 1,304,096 um2 of cell area, 59.80% of the core.

Own checks and sign-off
-----------------------

``make -k own-checks`` on r23's final files passed every check (check-final, check-scan with 9 chains
and 11,460 flip-flops, check-reset-x, check-views with both grades' SDC, check-abstract against
release 1.1's pins and pin order, check-meeting, check-grade-sdc, and each ``-bad`` target). The two
sign-off configurations were run side by side by hand (``signoff run ... -j 5``), not by
``make signoff``. Their results, as far as they had come when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - 138.24 MHz grade
     - 153.6 MHz grade
   * - lock, design, size, structure, crossings, grid, equiv, antenna, placement, bench, parasitics,
       corners, coverage, exceptions, constrained, clocks, sdc, routing, lvs, macros, rtl
     - pass
     - pass
   * - slack
     - fails: removal in shift mode, ``rst_n`` to ``u_rst_core.u_sync.stage2``, -0.036 ns fast, -0.007 ns
       typical
     - fails: setup at the slow corner, -0.116 ns on 5 endpoints (``u_regs.out_shift_q`` to
       ``u_seq.u_round_q.biased``), and the same removal
   * - electrical
     - fails: one pin at 300.1 fF against 300 fF (``place15394/X``, slow corner)
     - the same
   * - power, ir
     - pass
     - not judged: the workload ran the bench at 7.234 ns, which sign-off refuses for a 6.510 ns mode
       (``period/clk``)

Each failure has its fix on main since: the output shift copy in the sequencer (commit 08d83eb), the
reset ports' removal timed and repaired by the flow (c6630bb), and the grade's workload at 6.510 ns
(98bf4a1, with the plusargs' form in 90062d4). The one capacitance miss, 0.1 fF over after the
electrical rounds, has no fix yet.

The 138.24 MHz run ended ``SIGNOFF FAIL gimpo_rake (not signed off): 27 passed; failed: slack,
electrical, record``, with DRC passing (3 of 3 items), the power goal met (``power_mw=53.081`` against
at most 85) and setup +0.608 ns at 7.234 ns. ``record`` failed because the figures moved from release
1.2's (wire length 4.559e+06 against 4.2264e+06 um, timed endpoints 67,591 against 65,260, and
others). The 153.6 MHz run ended ``24 passed; failed: power, ir, slack, electrical, goals, record``:
power, IR drop and the goal followed from the refused workload, and ``record`` found no row for the
grade in runs/signoff.csv, which the closing run is to write with ``--record``.

With the corrected workload, ``signoff run signoff/gimpo_rake_153p6mhz.toml --only power`` on r23's
files passed with ``power_mw=58.706``: the bench at 6.510 ns, whose front end still offers a chip every
36 cycles. At the air interface's rate a chip comes every 40 cycles at this grade, so the datapath and
its gated clocks work about a tenth less often than in the workload, while the free clock tree runs
every cycle either way; the figure is therefore an upper bound for the grade in use.

``runs/r23_layout_routed.png`` is r23's final GDS drawn by ``flow/picture_routed.py`` (all metal layers;
the macros are the striped blocks in the east and south-west, the keep-out the empty north-west
corner).
