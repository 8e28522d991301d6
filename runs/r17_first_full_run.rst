Runs r16 and r17: first full runs of release 1.2
================================================

Both runs were ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in clean clones with an empty build folder,
on the gated RTL and the tree of run r15's trial T1.

Run r16 (fcd8796) stopped at the tree stage. Its detailed placement had moved the accumulator file's
cells outward by 72 um at the median, against 3.6 um in release 1.0 from a global placement of equal
density (63.3% in the fence after repair, 63.4% in release 1.0), and left a hollow in the middle of
the fence. The loop read -5.4 ns after legalization and -3.1 ns before the tree's repair. Four
legalization trials on r16's repaired placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Average displacement (um)
     - Setup WNS / acc_loop at detailed placement (ns)
   * - as in the flow (fence, cells in its box joined)
     - 7.5
     - -2.66 / -2.39
   * - without the spare cells
     - 7.5
     - not reported
   * - fence kept, nothing joined
     - 4.1
     - -0.052 / -0.007
   * - fence released before legalization
     - 2.7
     - +0.007 / +0.427

The flow now releases the fence before detailed placement (Gimpo-RAKE design review, IR-8), and the
floorplan check's lower utilization bound moved by 1.5 points, since the gates replace about 1,950
enable multiplexers and the netlist starts at 52.25% on the frozen outline.

Run r17 (2e3f139) ran the whole flow and sign-off, from 06:41 to 08:23 UTC for the flow.

.. list-table:: Flow, functional mode (stage reports)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS slow (ns)
     - acc_loop slow (ns)
     - Hold fast (ns)
   * - detailed placement
     - +0.007 / 0
     - +0.427
     - +0.104
   * - clock tree
     - +0.073 / 0
     - +0.572
     - +0.097
   * - global routing (no overflow)
     - -0.763 / -29.3
     - +1.049
     - +0.072
   * - detailed routing
     - -1.076 / -58.7
     - +1.169
     - -0.010
   * - after the timing rounds
     - -0.097 / -0.097
     - +1.170
     - +0.052
   * - final
     - -0.097 / -0.097
     - +1.170
     - +0.053

Sign-off found two failures and passed the rest that it reached (the run was stopped during its
later checks by a mistaken kill of its make process; ``mutants``, ``rtl``, ``drc``, ``ir`` and
``record`` were not reported):

* ``slack``: -0.097 ns at the slow corner, from a finger's symbol_done register to combiner 1's
  finger_row register, through an ``sg13g2_xnor2_1`` driving a long wire (1.05 ns in the cell, 0.61 ns
  of setup time at the register). The electrical rounds now repair setup as well.
* ``clocks``: 171 ps of clock slew at the typical corner on ``u_bank_0_1.wmask_q[28]``, against 150
  ps; 247 ps at the slow corner, at the end of a long wire from an ``sg13g2_buf_8`` leaf. The
  electrical rounds now size up the buffer of any register clock pin over 200 ps at the slow corner.

``power`` passed with 49.76 mW on the workload (the sum of ``power/instances.tsv``), against 103.15 mW
in release 1.1; the clock network took 18.10 mW of it and the registers on ``clk`` 25.21 mW
(``flow/power_table.py``). ``bench``, ``gatesim`` (24 of 24), ``equiv``, ``crossings``, ``lvs``,
``electrical``, ``routing``, ``antenna`` and the rest that ran passed.
