r05: clock tree trials
======================

The clock tree stage (``flow/cts.tcl``) was tried in several forms on placed databases, each stopped
after the tree and before timing repair, to choose the structure for the first routed run. Every
trial has the planned trunk (six ``sg13g2_buf_16`` from the north pin along a Metal5 leg and a
TopMetal1 run between two straps, 1,337 um to the centre of the register loads at 1003, 569 um) and
the macro branch (a root buffer and one buffer each for the sample buffer and the two halves of the
east column), hung from the tree net that gives the macros their lead. The figures are the stage
report's, after the tree, with placement parasitics and propagated clocks; ``skew`` is the spread of
the late arrival over the core clock's 10,700 register clock pins from the project's own report
(``report_clocks`` in ``flow/clocks.tcl``). Eight or four threads; each trial took 6 to 12 minutes.

Trials on the placed database of run r03
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Slow setup WNS (ns)
     - acc_loop slow (ns)
     - Hold fast (ns)
     - Skew slow (ns)
   * - Stock tree (the builder balances the clock gates' branches)
     - -0.650
     - -0.524
     - -1.017
     - 0.807
   * - Stock tree with ``-balance_levels``
     - -0.650
     - -0.524
     - -1.017
     - 0.807
   * - Builder's balancing off (``-no_insertion_delay``)
     - -1.519
     - -0.671
     - -0.762
     -
   * - Stock tree, late gates moved up the tree
     - -0.650
     - -0.487
     - -1.017
     - 0.807
   * - Balancing off, late gates moved up the tree
     - -0.515
     - -0.515
     - -0.832
     -
   * - Stock tree, accumulator branch with flattened entry trees, all nodes balanced
     - -0.793
     - -0.669
     - -0.504
     - 1.242

The fast-corner hold figure of the first trials, -1.017 ns, was the SRAM read path into its capture
register with the macro clock pins still at the -0.8 ns latency that the flow sets before the tree.
Reading the constraints again after the tree does not remove a latency set on a pin, so the stage
now removes it (``unset_clock_latency``) before it measures anything.

The stock tree hangs each clock gate at a leaf of the main tree and strings up to a dozen
``sg13g2_buf_16`` delay buffers above it from its own estimate of the gated branch. On the
accumulator loop's worst path the launching entry had seven such buffers and the capturing entry
six, and the launch clock arrived 0.69 ns after the capture clock. The accumulator file's entries are
spread over about 800 by 250 um (entry 9's 32 registers span 1,344 to 2,148 um in x), so their gated
trees differ in depth and load, and flattening them into one buffer per eight registers made the
leaves slower (0.3 to 0.65 ns) rather than alike.

Trials on the placed database of the flow at commit 94ffc9a
-----------------------------------------------------------

The netlist of run r03 had been synthesized before the last RTL commit; these trials use the
database that the current sources give (detailed placement equal to run r04: slow setup -0.063 ns,
acc_loop +0.014 ns).

.. list-table::
   :header-rows: 1

   * - Trial
     - Slow setup WNS (ns)
     - acc_loop slow (ns)
     - Hold slow / fast (ns)
     - Mean insertion, skew slow (ns)
   * - Stock tree
     - -1.294
     - -1.132
     - -0.298 / -0.328
     - 3.92, 0.85
   * - Balancing off
     - -2.037
     - -1.229
     - -1.807 / -0.932
     - 3.51, 2.35
   * - Stock tree, accumulator branch
     - -1.385
     - -1.385
     - -0.268 / -0.314
     - 3.91, 0.87
   * - Stock tree, every node balanced with added delay
     - -1.484
     - -1.073
     - -0.446 / -0.353
     -
   * - Balancing off, every node balanced with added delay (3,373 buffers in the first round)
     - -1.453
     - -1.235
     - -0.215 / -0.247
     -
   * - Balancing off, late nodes moved up
     - -1.406
     - -1.046
     - -0.495 / -0.337
     - 2.91 (target)
   * - Balancing off, accumulator branch, late nodes moved up
     - -1.231
     - -1.231
     - -0.418 / -0.313
     - 2.99 (target)

In every form the accumulator loop loses 1.1 to 1.4 ns between placement with ideal clocks and the
built tree. On the last trial's worst path the two entries share the clock up to the accumulator
branch, and their gates and gated trees then take 0.55 + 0.89 ns and 0.23 + 0.40 ns: the gated trees
of entries whose registers lie far apart are deeper and slower. The clock tree cannot make up for
that spread, which the plan meant to avoid by placing the file as one compact region.

Placement regions
-----------------

A placement region for the accumulator file's 1,605 flip-flops (an OpenDB region and group, 639 um
square at 25% of its area, centred at 0.4 and 0.5 of the core) stopped global placement with
GPL-0305 (the Nesterov step diverged) as an inclusive and as an exclusive region, and again without
timing-driven and routability-driven placement. The region's overflow stayed at 1.71 from the first
iteration.

The accumulator file as a bit-sliced array
------------------------------------------

Without a region, the stage now draws the file's flip-flops into one array after the first global
placement, holds them there (FIRM) and runs global placement again from that state
(``-skip_initial_place``), so that the logic follows them; detailed placement then legalizes them
freely. Two arrangements were tried from the grid of commit 94ffc9a, with the array 583 um square
(the flip-flops at 30% of its area), centred where the first placement had spread them:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - acc_loop at global placement (ns)
     - acc_loop at detailed placement (ns)
     - Slow setup WNS at detailed placement (ns)
     - acc_loop after the tree, before repair (ns)
     - Slow setup WNS after the tree (ns)
   * - Spread as the placer leaves it
     - -0.955
     - +0.014
     - -0.063 (TNS -2.97)
     - -1.231 (TNS -618)
     - -1.231 (TNS -1,220)
   * - Each entry's 32 registers in a block of their own
     - -1.769
     -
     -
     -
     -
   * - One slice for each bit, holding that bit of all 44 entries
     - -0.537
     - +0.229
     - -0.006 (TNS -0.03)
     - -0.297 (TNS -8.9)
     - -0.695 (TNS -352)

Blocks by entry spread each bit's read mux over the whole array. Slices by bit keep the read mux and
the write data of one bit within its slice, and every entry's gated tree then spans the array in the
same way, so the entries' clocks arrive alike (core clock skew 0.71 ns at the slow corner after the
tree, against 0.85 to 2.35 ns in the trials above). The bit-sliced array is the flow's placement from
here on. These trials ran with four threads beside other runs and are not the flow's own runs; the
flow's figures are in the next record.
