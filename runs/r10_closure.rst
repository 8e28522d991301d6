r10: electrical rounds on the extracted layout
==============================================

RTL commit a457257 (FINGERS 3, unchanged). Run r10 reused r09's build folder up to ``12_eco``: at
commit 5e517db every input of those stages had the digest of its stamp in r09's folder, so make
rebuilt nothing before the new stages. It then ran the two electrical rounds ``13_eco`` and ``14_eco``
(``flow/eco_electrical.tcl``), the final stage, the GDS, the views and the sign-off run, at eight
threads. r10 is therefore not a run from an empty build folder; the closing runs r11 and r12 are (below).

Diagnosis
---------

Sign-off of r09 read 13 slew misses (memory inputs ``A_ADDR[7]``, ``A_DIN[41]``, ``A_BM[13]``,
``A_BM[40]``, ``A_BM[41]`` and the outputs of four ``sg13g2_a22oi_1`` cells at up to 2.74 ns) and 15
capacitance misses (twelve ``sg13g2_mux4_1`` bank read multiplexers at up to 368 fF, a
``sg13g2_nor2_2`` and two ``sg13g2_buf_1``) at the slow corner. The flow's own extraction of r09's
final layout read the same 28 pins (``report_check_types -violators``), so the flow could see them.

The second timing round of r09 had found them too (22 slew and 45 capacitance misses at its 10%
margins) and ``repair_design`` reported 67 nets repaired with 2 buffers. ``repair_design`` finds a
miss with the parasitics that timing reads, here the extracted ones, but chooses its repair with its
own estimate of the wire from the set wire resistance and capacitance (its buffering works on a
Steiner tree of the pins), and the routed wire with its coupling lies well above such an estimate
(the ``A_ADDR[7]`` net: 339 fF on a 461 um half-perimeter). That reading comes from the tool's
documented method and from the result (two buffers for 67 nets, the misses still there at the next
extraction); the resizer's code was not traced. A ``sg13g2_mux4_1`` has no larger size to take.

Each failing net had at least 0.4 ns of setup slack (the least, 0.408 ns, through an
``sg13g2_a22oi_1`` with an output slew of 2.61 ns) and 0.28 ns of fast hold slack, so a buffer in it
costs no setup.

The fix
-------

``flow/eco_electrical.tcl`` (doc/eco.rst, Electrical rounds) reads every slew and capacitance miss at
both corners from the extracted layout and mends its net: a buffer that drives several loads is
sized up, and any other net gets an ``sg13g2_buf_4`` on the line to its one load, nearest the middle
off the macros and blockages, within the driver's half for a weak driver. The read-mux nets cross the
macros of the east stack, so their buffers went next to the multiplexers (6 to 16% of the way); the
buffer of the ``A_ADDR[7]`` net, whose driver is an ``sg13g2_buf_4`` 461 um away, went into the channel
below the macro, 81% of the way.

A first attempt routed the rounds with the routing stage's six iterations. Its second round ended with
nine router violations over the macro ``u_bank_0_1`` (six shorts, three spacing faults; the last two
iterations stayed at nine), which went into the final stage unnoticed, and the sign-off run on it
failed ``lvs`` on a short of ``_18786_``, ``_18800_`` and ``net24075``; that run was stopped. Routed
again from the same database with up to 30 iterations, the router reached no violation in its sixth
optimization pass. The rounds now route up to 20 iterations and stop with an error if the router's
report lists a violation (read by ``route_violations``, which counts 9 on that report and 0 on the
first round's).

Rounds
------

.. code-block:: text

   round    found on the extracted layout           changes                              changed nets
   13_eco   28 misses on 24 nets (r09's 28)          22 sg13g2_buf_4 inserted, 2 buffers    48 (26 rerouted)
                                                     sized up; 13 antenna diodes on 8 nets
   14_eco   7 misses on 5 nets (neighbours of the    4 sg13g2_buf_4 inserted, 1 buffer      10 (6 rerouted)
            first round's nets)                      sized up

Timing stayed where r09 left it. The flow's extraction before the second round
(``14_eco_routed.rpt``) and after it (``final.rpt``) read setup +0.054 ns at the slow corner (r09
+0.054), ``acc_loop`` +0.869 ns (+0.868), slow hold +0.232 ns and fast hold +0.065 ns (+0.057; r09's worst
hold path, ``u_comb_0.combined[19]`` to ``u_comb_0.old_sum[16]``, is no longer the worst, by a
change not traced), and 62,608 cells (r09 62,569) at
60.56% utilization. The second round's routing needed eight passes (149, 47, 44, 24, 24, 9, 9, 0
violations) where the first attempt had stopped after seven; the first round's needed six. After
both rounds the flow's timing reads no slew or capacitance miss at either corner. Its fanout report
lists ``place17618/X`` at 10 loads, 4 of them antenna diodes; sign-off counts diodes as capacitance
and not as fanout, so it passes there.

Sign-off
--------

One whole ``signoff run signoff/gimpo_rake.toml -j 14`` on r10's files (``build/signoff/r10``, 83
minutes, DRC the longest at 4,955 s). Verdict lines, cut from its log:

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, grid, antenna, crossings, equiv,
         coverage, parasitics, corners, slack, macros, constrained, exceptions, clocks, sdc,
         gatesim, power, mutants, routing, ir, lvs, rtl, drc, goals
   PASS  electrical   19 of 19 items passed
   N/A   frozen, rebuilt, levels, faults (nothing to judge)
   FAIL  record       13 of 14 items passed
         fail listed: 3 figures are not in runs/signoff.csv (--record writes them): power_mw,
         synth_cells, wire_length_um
   SIGNOFF FAIL gimpo_rake (not signed off): 29 passed; failed: record

``record`` failed because runs/signoff.csv came from r09's record run, which ran only some checks
and so wrote no power, synthesized-cell or wire-length figure; every figure that it did hold was
within its bounds (setup +0.0536 ns against +0.0536, hold +0.0646 against +0.0574, within 2% of the
period). The file was then recorded from r10 by ``signoff run --record --only
lock,design,bench,size,placement,routing,power,corners,parasitics,slack,constrained,exceptions,goals``
(``build/signoff/r10_record``). The first attempt's sign-off run (before the routing fix) had failed
``lvs`` on the short and ``electrical`` only on the two pending rows that matched nothing; it was
stopped before its DRC ended.

.. code-block:: text

   figure                                 r09            r10
   setup, slow, functional                +0.0536 ns     +0.0536 ns
   setup, slow, shift                     +23.698 ns     +23.697 ns
   setup, typical / fast                  +2.007/+2.443  +2.007/+2.443 ns
   hold, functional, slow / typ / fast    +0.231/+0.147/+0.057   +0.232/+0.147/+0.065 ns
   hold, shift, slow / typ / fast         +0.263/+0.147/+0.057   +0.263/+0.147/+0.065 ns
   electrical                             13 slew, 15 capacitance misses   none
   clock skew, mean arrival (slow)        0.550, 2.683 ns   0.556, 2.684 ns
   power (typical, workload)              103.2 mW (53.1 clock)   103.2 mW (53.1 clock)
   IR drop VDD                            0.23%          0.23% (2.8 mV)
   LVS                                    pass           pass, 170,269 instances, 62,878 nets
   DRC                                    0 errors       0 errors, 862 rules
   placed cells                           62,569         62,608

The worst paths of each group at sign-off are cut into runs/r10_worst_paths.txt by
runs/excerpt_paths.py. The own checks (``make own-checks`` on r10's final database) all pass:
check-outline and its -bad target, check-final (``acc_loop`` +0.869 ns slow and +4.711 ns fast,
macros leading by 0.890 to 0.944 ns), check-final-bad, check-scan (9 chains, 11,133 flip-flops) and
check-scan-bad, check-reset-x and check-reset-x-bad, and check-views with its four -bad targets.

The closing runs r11 and r12
----------------------------

r11 (``make signoff`` from an empty build folder at commit 3aea1ca, taken up at 430ab46 after the
session ended in its final stage) rebuilt r09's databases through ``12_eco.odb`` and r10's from
``13_eco.odb`` to the views byte for byte; r12 (the same command at commit 430ab46 in one pass) gave
the same sign-off figures and worst paths. Each sign-off run printed SIGNOFF PASS;
runs/r12_release.rst records them and the release run.
