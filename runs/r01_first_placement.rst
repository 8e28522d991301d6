r01: first placement of the full RTL
====================================

Run on the RTL of commit "Configuration writes wait for a quiet datapath" (FINGERS = 3) with the flow
of ``flow/`` through global placement, four threads, clocks ideal, macro clock pins 0.8 ns early.

Global placement report, slow corner (``5_global_place.rpt``):

.. code-block:: text

   corner   check      group       wns_ns     tns_ns
   slow     setup      acc_loop     -1.351  -1197.165
   slow     setup      clk          -7.449  -9754.698
   slow     hold       clk           0.118      0.000
   fast     hold       clk           0.049      0.000
   utilization_pct    57.48

The worst path ran from a finger's lag register through the largest active lag, the frontier lag,
the frontier and the TPC-symbol crossing into ``u_timing_0.tpc_emit_kept``, about 60 gate levels in
one cycle. Grouping every failing endpoint by unit gave the rest of the picture:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ns)
     - Cause
   * - ``u_timing_0/1`` TPC emit and clear
     - -7.45
     - frontier and TPC crossing in one cycle
   * - ``u_pilot.count``, ``cqi_value``
     - -6.74
     - CQI threshold product and comparison in one cycle
   * - bank and HS-SCCH pin registers
     - -5.50
     - estimate selection, multiply, add and memory request in one cycle
   * - ``u_seq`` engine registers
     - -5.15
     - engine address arithmetic behind the combiner's index
   * - reg_file configuration registers
     - -3.29
     - combinational quiet signal from the engines into every write enable
   * - ``acc_loop``
     - -1.35
     - wide select nets and the adder of the accumulator loop

Fix: the RTL was pipelined everywhere outside the accumulator loop (the frontier and TPC crossing over
several cycles of a chip step, the CQI comparison, the combiner's weighting in two stages, registered
requests into the loop, a registered quiet signal), and the loop itself was given duplicated select
registers, a written-out parallel-prefix adder with saturation from its top carries, and the two forms
computed side by side. The bench passed unchanged. Run r02 shows the result. Flip-flops rose from
8,885 to 10,809 and logic cells from 40,297 to 45,846.
