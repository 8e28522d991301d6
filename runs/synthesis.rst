First synthesis and the choice of FINGERS
==========================================

The first synthesis of the full RTL was run flat with Yosys (``synth -flatten -booth``, ``dfflibmap``
and ``abc -D 7234`` against the slow IHP Liberty) at each allowed value of FINGERS, before any flow
script existed. The counts include the seven macros and the control logic.

.. list-table::
   :header-rows: 1

   * - FINGERS
     - Cells
     - Flip-flops
     - Area with macros (mm2)
   * - 3
     - 39,972
     - 8,876
     - 1.345
   * - 4
     - 44,543
     - 10,642
     - 1.471
   * - 5
     - 50,545
     - 12,411
     - 1.599

The plan estimated 31,000 cells at FINGERS = 4. Three fingers per cell come nearest that figure, so
FINGERS = 3 is the default of ``gimpo_rake`` from commit "FINGERS=3 after the first synthesis". The
largest units at FINGERS = 4 were the eight fingers (about 13,100 cells), the two combiners
(4,590 each), the register file (4,950), the accumulator file (4,780) and the pilot unit (4,120).
Nothing was added or removed to approach the estimate.

The flow's own synthesis (``flow/synth.tcl``, Kogge-Stone carry map, ``abc -D 7234``) of the same RTL
at FINGERS = 3 gave 42,704 cells, of which 2,405 are buffers and 2 tie cells, so 40,297 logic cells,
8,885 flip-flops and 1.374 mm2 with the macros (0.809 mm2 of standard cells).

The locked limits give a planned size of 62,000 cells, twice the requirements' 31,000. The size check
of ``signoff`` therefore allows up to 93,000 cells. This is listed as an open item of the project's
own (``limits_cells`` in ``signoff/pending``).
