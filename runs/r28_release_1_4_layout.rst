Run r28: release 1.4's first routed layout and its recorded sign-off
=====================================================================

Run r28 continues run r27's build folder in a clone of commit f205337. Every flow input of f205337
(RTL, constraints, design.json, flow/flow.mk and the stage scripts) equals that of commit 5e3e30e,
so make's stamps kept synthesis, the floorplan and the stages to global routing as r27 and its
global-routing stage run again with 5e3e30e had left them (runs/r27_release_1_4_trial.rst), and
make began at detailed routing. The command was ``make synth final views THREADS=8``, from 02:01 to
05:49 UTC on 2026-12-25, with nothing else running on the machine. The own checks
(``make -k own-checks``) and the sign-off of both grades (``signoff run CONFIG -j 7 --record``,
side by side) followed on the same files. With ``--record`` the ``record`` check writes the run's
figures to runs/signoff.csv in place of comparing them, so r28 is not the single ``make signoff``
pass that closes release 1.4: that pass compares against the figures that r28 wrote.

Detailed routing and the ECO rounds
-----------------------------------

Detailed routing ended with 0 violations in 46 minutes (27,687 violations after the first
iteration). The antenna check then found 42 nets; after their repair and the second route, 2
remained for the ECO rounds, and the router left 0 violations. Timing on the extracted layout,
from each round's report of its starting database (6.510 ns, the flow's constraints; ns)::

  round          start            setup slow   TNS slow   hold slow   hold fast
  11_eco         detailed route     -0.482      -0.989      -0.024      -0.057
  12_eco         11_eco             -0.320      -0.500      +0.138      +0.046
  13_eco         12_eco             +0.080       0           +0.144      +0.045
  14_eco         13_eco             +0.079       0           +0.145      +0.054
  final          14_eco             +0.080       0           +0.145      +0.040

- 11_eco, timing: repair_design inserted 24 buffers on 39 nets; the setup repair sized 9 cells
  and swapped 3 pins, to +0.065 ns on the extracted wires and the wire-load estimate of the new
  nets; the hold repair inserted 30 buffers; 142 nets changed, 88 of them routed again, and one
  antenna round (9 nets). After routing, the worst path was a combiner's issue path at -0.320 ns,
  through an ``sg13g2_buf_1`` with 0.949 ns on a long net.
- 12_eco, timing with the far buffers moved: no buffer qualified; the setup repair sized 2 cells
  (to +0.083 ns estimated, +0.080 ns routed) and the hold repair inserted 3 buffers.
- 13_eco, electrical: 16 slew and capacitance misses (5 of them clock pins over 0.180 ns): 7
  drivers sized, 4 buffers inserted, 4 clock buffers sized or pins moved.
- 14_eco, electrical: 2 clock pins over 0.180 ns, mended by moving them to nearer leaf nets.

The final database (flow report, extracted parasitics; the flow's clock report over the
registers)::

  slow     setup      clk          0.080      0.000
  slow     setup      acc_loop     0.572      0.000
  slow     hold       clk          0.145      0.000
  fast     hold       clk          0.040      0.000
  fast     hold       acc_loop     0.097      0.000

  clock     corner registers    min_ns   mean_ns    max_ns   skew_ns
  clk       slow       12264     2.622     3.296     3.981     1.359
  clk       fast       12264     0.993     1.261     1.503     0.511

68,521 cells are placed (65,005 in release 1.3's r25). The memories' clock leads are 0.814 to
0.831 ns at the slow corner (0.8 +/- 0.3 ns). The core clock spreads over 1.359 ns of the
registers' arrivals at the slow corner, against 1.034 ns in r25; the specification's 0.5 ns
allowance at 6.510 ns stays unmet (tb/pending, clock_skew_1_3).

r28's picture (``make picture-routed``) was runs/layout_routed.png until r31's replaced it, and is
in the repository's history; release 1.3's, from r25, is runs/r25_layout_routed.png.

Sign-off
--------

The sign-off of both grades (``signoff run CONFIG -j 7 --record``, side by side) and ``make -k
own-checks`` ran on the final files from 05:49 to 07:28 UTC. Their last lines::

  SIGNOFF FAIL gimpo_rake (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL gimpo_rake_153p6mhz (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a ``--record`` run: it wrote the run's 15 figures of each grade to
runs/signoff.csv, which is committed with them. The one failing check, at both grades::

  FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place14630/X 300.2 fF (at most 300)
        fail capacitance/scan_shift/slow_1p08V_125C: 1 pins over; worst place14630/X 300.2 fF (at most 300)

place14630 is an ``sg13g2_buf_1`` driving three loads of the combiner's ``new_sum_q[8]``. The
flow's own timing of the final database, with the flow's extraction, gives the same 0.30015 pF when
the pin is asked for (``report_check_types -max_capacitance -net net14630``), but its violator list
and ``sta::max_capacitance_violation_count`` give none, and the electrical rounds judged misses by
those two; its wire grew from 0.249 to 0.260 pF (unscaled) when 13_eco routed its neighbours again.
Commit 37d2e4d makes each electrical round take the worst pin of each check at each corner as
well, and run r29 repeats the rounds from 12_eco with it.

Figures (sign-off, both grades on the same files):

.. list-table::
   :header-rows: 1

   * - Figure
     - 138.24 MHz (7.234 ns)
     - 153.6 MHz (6.510 ns)
   * - Setup slack, slow corner, functional
     - +0.804 ns
     - +0.080 ns
   * - Hold slack (worst of the corners)
     - +0.040 ns
     - +0.040 ns
   * - Power on the workload
     - 55.58 mW
     - 61.51 mW
   * - Cells at synthesis (sign-off's count)
     - 52,735
     - 52,735
   * - Cell area, wire length
     - 1,442,370 um2, 4.823 m
     - the same
   * - Timed endpoints, excepted endpoints
     - 72,762, 272
     - the same
   * - bench symbol_cycles, bench_cycles
     - 512, 196,880
     - the same

Every other check passed at both grades, among them bench (16 of 16), gatesim (24 of 24), lvs,
drc, routing, antenna, slack (42 of 42), power, ir, clocks, equiv, crossings, coverage and
mutants. The own checks: check-final, check-scan (9 chains, 12,316 flip-flops), check-reset-x,
check-outline, check-abstract (pins and pin order equal to release 1.1's), check-meeting,
check-grade-sdc and the views' GDS, LEF, pins and SDC checks passed, each with its -bad target.
``check-views-lib`` failed: the Liberty models give every ``ring_out_data`` bit a minimum
clock-to-output from ``ring_clk`` 0.47 to 0.75 ns later at the slow corner (0.18 to 0.29 ns at the
fast) than the block's own timing does, against a 5 ps limit, for example::

  FAIL slow ring_out_data[0] ring_clk output_min: model 1.7281 ns, block 1.0138 ns
  FAIL fast ring_out_data[0] ring_clk output_min: model 0.6677 ns, block 0.3920 ns

A model that is late on a minimum arc hides hold misses at the top's ring inputs, so the hand-off
Liberty of r28 is not to be used. Release 1.3's models passed the same check in r25 and r26. The
cause is in release 1.4's RTL: the ring node now drives ``ring_out_data`` through gates from three
flip-flops (``out_taken ? '0 : out_error ? ... : out_flit``), the fault 2 mend's way of sampling
the asynchronous core-in-reset flag in one flip-flop, where the interface has every output come
straight from a register. The flow's timing of r28's final database (slow corner, flow
constraints) shows the two paths of ``ring_out_data[0]``::

  min: u_ring.out_flit[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) -> _69761_ (sg13g2_nor2b_1) -> output20389 (sg13g2_buf_1), arrival 1.093 ns
  max: u_ring.out_taken$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) -> place17194, place17193 (sg13g2_buf_1) -> _69761_ -> output20389, arrival 2.002 ns

and the model's single table per edge follows the maximum. The mend is an RTL change of the ring
node, still to be made (tb/pending, views_lib_ring_out); it needs a new layout.

Run r29: the electrical rounds again
------------------------------------

Run r29 is ``make synth final views THREADS=8`` in a clone of commit 37d2e4d with a copy of r28's
build folder up to 12_eco, from 06:30 to 07:55 UTC beside r28's sign-off. make began at 13_eco,
whose script had changed. 13_eco printed the same lines as r28's. 14_eco printed::

  eco: worst-pin misses that the violation counts leave out: place14630/X
  eco: net14630: place14630 sg13g2_buf_1 -> sg13g2_buf_4 (3 loads)
  eco: electrical repair: 1 nets, 1 drivers sized up, 0 buffers inserted, 0 left
  eco: 6 nets changed, 0 of them unrouted

and 0 routing violations. The final report equals r28's but for the cell area (1,442,375 um2
against 1,442,368): setup +0.080 ns slow at 6.510 ns, hold +0.040 ns fast. The line "0 of them
unrouted" for six changed nets (the buffer's two and the two moved clock pins' four) was also in
r28's 14_eco, whose routing, LVS and DRC passed at sign-off; why those nets keep their wires was
not traced. On r29's files, ``signoff run CONFIG --only electrical,slack`` (each with its own --out, one
after the other, 08:01 to 08:09 UTC) printed at both grades::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  138.24 MHz: setup_slack_ns=0.80352 hold_slack_ns=0.039862
  153.6 MHz:  setup_slack_ns=0.079524 hold_slack_ns=0.039862

The other checks were not run on r29. r29 is no release layout, since the ring node's RTL is
still to change.
