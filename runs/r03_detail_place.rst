r03: detailed placement without buffering in the last repair
=============================================================

The detailed placement stage of r02 was run again on the same repaired database, with the repair after
legalization limited to sizing and pin swaps (``repair_timing -setup -skip_buffering``), commit
"Detailed placement repairs by sizing only". Four threads, about 5 minutes.

.. code-block:: text

   corner   check      group       wns_ns     tns_ns
   slow     setup      all         -0.063     -3.008
   slow     setup      acc_loop     0.014      0.000
   slow     hold       all          0.113      0.000
   fast     setup      acc_loop     4.074      0.000
   fast     hold       all          0.088      0.000
   fast     hold       acc_loop     0.169      0.000
   utilization_pct    54.86

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Slow setup WNS (ns)
     - -0.335
     - -0.063
   * - Slow setup TNS (ns)
     - -27.16
     - -3.01
   * - acc_loop, slow (ns)
     - -0.180
     - +0.014
   * - Rebuffer cells on reported paths
     - 63
     - 3

The worst slow-corner path left is the recovery check from the core reset synchronizer to the pilot
unit's registers: the reset net is not yet buffered into a tree. The accumulator loop's worst path
(``r03_acc_loop_path.txt``) spends 4.0 ns in the read mux and the start of the carry tree, 2.6 ns in the
rest of the adder, saturation and the write data fan-out, against the plan's 1.4 ns and 4.3 ns. The read
mux is wider than the plan's because the placer spreads the accumulator file over about 700 by 260 um.
A placement region for the file, which the plan asks for, is the next step.

Macro interface paths on the same database (``r03_macro_paths.txt``), with each macro's clock pin
taken 0.8 ns early as the plan sets it and the tree is to build it: the SRAM read path into the
capture registers has +1.54 ns at the slow corner (5.47 ns clock to data out), the macro inputs have
+3.96 ns of setup, and their hold is +0.11 ns at the slow corner and +0.51 ns at the fast corner. These
hold the plan's clock advance to its purpose; the tree itself has still to deliver it.

What was not run: clock tree, hold repair, routing, extraction and any sign-off check beyond
``signoff run --early`` (lock, sdc, constrained and exceptions pass on this database in both modes).
