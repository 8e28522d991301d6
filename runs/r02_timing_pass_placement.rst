r02: placement after the RTL timing pass
=========================================

Run on the RTL of commit "Pipeline the RTL for 7.234 ns and hold output fields while valid is low"
(FINGERS = 3), ``make place THREADS=8`` from an empty build folder, clocks ideal, macro clock pins
0.8 ns early, scan flip-flops in, 5% derates and 0.22 ns setup uncertainty. It took 27 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - acc_loop WNS (ns)
     - Slow hold (ns)
     - Fast hold (ns)
     - Utilization
   * - Global placement
     - see note
     - -0.955
     - +0.116
     - +0.050
     -
   * - Repair
     - -0.092 / -2.50
     - -0.058
     - +0.116
     - +0.090
     -
   * - Detailed placement
     - -0.335 / -27.16
     - -0.180
     - +0.113
     - +0.088
     - 54.87%

The global placement report of this run still timed the flow's own mode, in which ``scan_en`` is free
and its net is not buffered yet (WNS -115 ns on that net alone). Stage reports now time the
functional mode.

The detailed placement stage repairs setup once more after legalization. It made the worst path worse:
the accumulator loop's worst path carried 21 ``rebuffer`` cells of ``sg13g2_buf_1`` in a row, 2.3 ns,
between the read mux and the adder:

.. code-block:: text

   0.203    2.152 v _50215_/Y (sg13g2_o21ai_1)
   0.151    2.304 v rebuffer21502/X (sg13g2_buf_1)
   0.101    2.405 v rebuffer21497/X (sg13g2_buf_1)
   ...
   0.104    4.482 v rebuffer20858/X (sg13g2_buf_1)
   -0.180   slack (VIOLATED)

Fix: the repair after legalization sizes and swaps pins only (``-skip_buffering``). Run r03 is that
stage again on the same repaired database.

The floorplan check passed on the placed design: 53.1% starting utilization, the keep-out free of
cells, rows, pins and wires, pins on their edges, macros R0 or MX with 20 um halos, eight core chains
of about 1,340 flip-flops and one ring chain of 90, nothing above TopMetal1.
