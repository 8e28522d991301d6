Run r21: release 1.2, the closing run
=====================================

``make signoff THREADS=8 SIGNOFF_JOBS=14`` in a clean clone of commit 6703d28 with an empty build
folder and the locked files beside the checkout, in one pass on 2026-12-23 from 13:12:17 to 15:23:20
UTC (2 h 11 min): synthesis, the whole flow to the GDS, the hand-off views, the own checks and the
sign-off. make ended with exit 0.

* ``make signoff``: ``SIGNOFF PASS gimpo_rake: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, with ``lock`` (3 of 3: limits, bench and cases), ``goals`` (the power goal among them) and
  ``record`` (17 of 17 against ``runs/signoff.csv`` as recorded from r20) passing. Own checks: all
  passed, check-views-sdc among them, now on one hand-off SDC a mode and corner
  (``runs/r20_views_sdc.txt`` has the cause).
* ``signoff run signoff/gimpo_rake.toml --release --out build/signoff/release -j 14`` on r21's files,
  from 15:24:16 to 15:35:28 UTC: ``SIGNOFF PASS gimpo_rake: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``, with 590 DRC rules (the tool leaves the kit's extra rules out of a
  release of over 10,000 cells).
* ``runs/signoff.csv`` re-recorded from r21's build (``--only placement,exceptions,power,size,routing
  --record``) is byte for byte the file recorded from r20.

``runs/r21_signoff.txt`` has the summary lines of both runs and of the own checks.

The flow repeated r20's at eight threads: the databases of stages 7, 10, 11 and 12, ``final.odb`` and
the final netlist are equal to r20's by SHA-256, and the final GDS is equal once the date records of
its library and 265 structures are blanked. Of the 90 figures in sign-off's report, all but the RTL
simulation time equal r20's.

.. list-table:: Figures, release 1.1 (r14) against release 1.2 (r21), sign-off
   :header-rows: 1

   * - Figure
     - r14 (release 1.1)
     - r21 (release 1.2)
   * - Power on the workload (goal at most 85 mW)
     - 103.15 mW
     - 49.73 mW
   * - clock / sequential / combinational / macro power
     - 53.08 / 43.58 / 3.89 / 2.61 mW
     - 18.16 / 25.29 / 3.67 / 2.62 mW
   * - switching / internal / leakage power
     - 20.24 / 82.90 / 0.02 mW
     - 11.67 / 38.04 / 0.02 mW
   * - Setup, slow / typical / fast (functional)
     - +0.054 / +2.007 / +2.443 ns
     - +0.045 / +2.225 / +2.597 ns
   * - Hold, slow / typical / fast (functional)
     - +0.232 / +0.147 / +0.065 ns
     - +0.172 / +0.090 / +0.053 ns
   * - Setup / hold in shift mode (slow / fast)
     - +23.679 / +0.065 ns
     - +23.809 / +0.051 ns
   * - acc_loop, slow / fast (flow's extracted SPEF)
     - +0.869 / +4.711 ns
     - +1.170 / +4.826 ns
   * - Core clock skew / mean arrival, slow (sign-off)
     - 0.556 / 2.684 ns
     - 1.305 / 3.174 ns
   * - Clock gates
     - 53
     - 343
   * - Cells after synthesis / logic cells (sign-off)
     - 49,186 / 46,745
     - 44,272 / 42,434
   * - Cell area / wire length (sign-off)
     - 1,327,678 um2 / 4.568 m
     - 1,261,462 um2 / 4.226 m
   * - IR drop on VDD
     - 0.23% (2.8 mV)
     - 0.12% (1.44 mV)
   * - LVS
     - 170,269 instances, 62,878 nets
     - 167,375 instances, 58,638 nets

``runs/r21_worst_paths.txt`` has the worst path of each group at both corners, and
``runs/layout_routed.png`` is r21's GDS (``flow/picture_routed.py``). The placement picture with the
clock gates, ``runs/layout_placed.png``, is r20's, whose placement r21 repeats byte for byte.

Not in this run: CI, which ran separately on a clean clone of 6703d28 (``ci: 11 passed, 0 failed``,
12 min); ATPG and the other open items of tb/pending.
