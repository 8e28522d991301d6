Run r20: release 1.2, full flow and sign-off
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of 9e5e17d with an empty build folder, from
08:53 to 11:10 UTC on 2026-12-23. It is r17's flow with the electrical rounds that also repair setup,
clock pin slew and the data pin of a setup miss behind a long wire (``runs/r17_first_full_run.rst``).
Its final database and netlist are byte for byte those of a trial of the same rounds on r17's twelfth
stage, so the flow repeated from stage 12 at eight threads.

Sign-off printed ``SIGNOFF FAIL gimpo_rake: 28 passed; failed: record`` (``runs/r20_signoff.txt``):
record failed because release 1.2 moves the recorded figures (power 103.16 to 49.73 mW, cell area,
synthesized cells, wire length, excepted endpoints), and ``runs/signoff.csv`` was then re-recorded
from r20's files (``--only placement,exceptions,power,size,routing --record``). ``lock`` was not
applicable in the clean clone. Every other check passed: bench, gatesim 24 of 24, mutants, coverage,
equiv, rtl, crossings, slack, clocks, electrical, power, IR drop, DRC, LVS and the goals, the power
goal among them. Of the own checks, check-views-sdc failed (the hand-off SDC times port paths about
10 ps apart from the original constraints), and every other passed.

.. list-table:: Figures, release 1.1 (r14) against release 1.2 (r20), sign-off
   :header-rows: 1

   * - Figure
     - r14
     - r20
   * - Power on the workload (target at most 85 mW)
     - 103.15 mW
     - 49.73 mW
   * - clock / sequential / combinational / macro power
     - 53.08 / 43.58 / 3.89 / 2.61 mW
     - 18.16 / 25.29 / 3.67 / 2.62 mW
   * - switching / internal / leakage power
     - 20.24 / 82.90 / 0.02 mW
     - 11.67 / 38.04 / 0.02 mW
   * - Setup, slow / typical / fast
     - +0.054 / +2.007 / +2.443 ns
     - +0.045 / +2.225 / +2.597 ns
   * - Hold, slow / typical / fast (functional)
     - +0.232 / +0.147 / +0.065 ns
     - +0.172 / +0.090 / +0.053 ns
   * - Setup in shift mode, slow
     - +23.679 ns
     - +23.809 ns
   * - acc_loop, slow / fast (flow)
     - +0.869 / +4.711 ns
     - +1.170 / +4.826 ns
   * - Core clock skew (sign-off)
     - 0.556 ns
     - 1.305 ns
   * - Clock gates
     - 53
     - 343

``runs/r20_power.txt`` sets the unit groups against the plan's expected savings (51.5 mW saved
against 37.9 expected: the smaller tree buffers add to every group), ``runs/r20_power_attribution.txt``
has the banks, and ``runs/r20_worst_paths.txt`` the worst paths at each corner. ``runs/layout_placed.png``
is r20's placement with the clock gates drawn as black squares.

Not done in this run: the lock comparison and a passing record, which need the closing run; the
release run; the routed layout picture.
