r08: balanced entry clocks, corner parasitics and the routed-database ECO
=========================================================================

RTL commit a457257 (FINGERS 3), flow at commits e710093 (stages 8 to 10), 49caa46 (stage 11) and
e657477 (stage 12 and the final stage), run from the detailed placement of r07
(stages up to 7 unchanged, so their stamps held). Four threads for the tree and global route, eight
from detailed routing on. Changes from r07:

- each accumulator entry's clock gate is moved to the centre of its 32 flip-flops and drives one
  ``sg13g2_buf_16`` there, which drives one ``sg13g2_buf_8`` for each eight flip-flops, so that every
  entry has the same two levels below its gate (``FLOW_ACC_FLATTEN``, ``FLOW_ACC_DRIVE_BUFFER``);
- the clock wires are estimated as Metal5 (``set_wire_rc -clock -layer Metal5``) from the tree on;
- the slow corner is timed with 12% more wire capacitance than nominal and the fast corner with 12%
  less, in the estimates and on the extracted SPEF, as the sign-off extraction scales them;
- the scan inputs' hold is repaired in the flow (the functional constraints leave it out, and r07
  missed it by 0.049 ns in shift mode);
- two new stages, ``11_eco`` and ``12_eco``, on the routed database: extraction in a session of its own, electrical,
  setup and hold repair on the extracted parasitics, legalization of the new and resized cells only,
  incremental global routing of the nets whose pins changed, detailed routing, and up to two antenna
  rounds.

Findings on the way
-------------------

Three readings of r07 changed how the flow judges its own work.

- Nets that the clock stage names after their buffers share the SPEF name map with those buffers.
  Read back into the routed database, ``clk_trunk_1`` kept 17.3 fF where sign-off's extraction of the
  renamed net reads 38.6 fF, so the flow saw the trunk and the accumulator branch 15% too fast. The
  final stage already renamed them; the ECO stage now renames them before extracting.
- Extraction turns the router's patch shapes into non-orthogonal wires, and detailed routing on the
  same database then stops (``DRT-1010 Unsupported non-orthogonal wire``, first ECO trial on r07). The
  ECO stage extracts in a session of its own.
- With the same SPEF and constraints, a flow session read r07's worst path at -1.999 ns where
  sign-off reads -1.810 ns. Sign-off times the standard cells with the Liberty of the OpenROAD
  platform (revision 0.1.3), and the flow reads the kit's ``libs.ref`` Liberty (revision 0.1.4); the
  data path of the worst path reads 8.295 ns in the flow and 8.143 ns in sign-off. The flow is thus
  pessimistic by about 0.19 ns at the slow corner. It is left so for this run.

Trials before the run
---------------------

Each ran outside the flow (scripts copied outside the repository, four threads) on databases of r07:

.. code-block:: text

   trial  start                 change                                         result
   K      detailed placement    entry gate drivers, Metal5 clock estimate,     tree before repair -0.927 ns
                                corner scaling                                 (acc_loop -0.880), r07 -1.231
   C      detailed placement    Metal5 clock estimate alone (last session)     tree before repair -1.073 ns
   E7     routed database       first ECO round, extracted parasitics          -1.999 to -2.058 ns after
                                                                               routing; fast hold -0.077 to +0.050
   E7g    routed database       ECO with global-route estimates                stopped, RSZ-0074
   T      power grid            placer's timing weights 5 (for 1.9) on 20%     equal to r07's trial N to the
                                (for 10%) of the nets                          last digit at global route;
                                                                               the placer reports a worst
                                                                               slack of 0 (GPL-0106)

The placer's timing-driven passes read a worst slack of 0 where the stage report reads -1.16 ns, and
raising their weights changed nothing. Whether they act at all is not diagnosed.

Stage figures
-------------

Flow reports (``FLOW_BUILD/STAGE.rpt``; the routed states from ``11_eco_routed.rpt`` and
``12_eco_routed.rpt``, which each ECO round writes before its changes), with the corner scaling and
the kit's Liberty.

.. code-block:: text

   stage                        slow setup WNS / TNS      acc_loop   slow hold   fast hold   util
   8  tree, before repair       -0.927 / -1,133.8         -0.880     -0.233      -0.132      58.41%
   8  tree, after repair        -0.952 /   -998.8         -0.904     +0.300      +0.099      58.76%
   9  global route, repaired    -1.615 / -2,192.5         -1.537     +0.170      +0.100      58.82%
   10 routed, extracted         -1.494 / -1,607.5         -1.393     +0.248      +0.043
   11 first ECO round, extracted -1.679 / -1,830.3        -1.516     +0.250      +0.057
   final, extracted              -1.131 /   -805.9         -0.779     +0.250      +0.057      58.84%

   clock tree (own report, 8_cts.clock.rpt): core clock 10,719 registers, 2.432 to 2.815 ns at the slow
   corner, mean 2.628, skew 0.384 ns (r07: 0.778 ns); fast 0.890 to 1.118 ns, skew 0.228 ns; macros
   lead the registers by 0.73 to 0.86 ns at the slow corner

The entry trees did what they were built for. Before repair the tree read -0.927 ns with the
corner scaling against -1.231 ns without it in r07, and the core clock's skew halved. The worst
accumulator path after routing still launches from entry 10, whose 32 flip-flops spread widest: its
gate, driver and leaf take 0.286, 0.232 and 0.246 ns against 0.212, 0.156 and 0.155 ns for the
capturing entry 27, so the launch clock arrives 0.48 ns late (0.26 ns after the pessimism removal).
The larger part of the miss is the loop's data path itself, 7.74 ns on the routed and extracted
layout against 6.67 ns that the period leaves after setup time and uncertainty. It had 0.01 ns to
spare at detailed placement with ideal clocks and placement estimates; the wires add about 1 ns. One
stage alone, an ``sg13g2_a221oi_1`` (the kit has no larger one) driving 216 um of wire to the one
buffer that it feeds, takes 0.99 ns.

The tree's repair reached -0.577 ns, and removing the seven strings of rebuffer cells of three or more
(102 cells) took it back to -0.776 ns, which sizing brought to -0.739 ns before hold repair. In r07 the
removal had taken out a string of thirty cells that cost the loop 3.3 ns; here the strings helped.

Global route had no overflow on the first pass (Metal2 44.3%, Metal3 47.4%, Metal4 8.1%, Metal5 9.4%,
TopMetal1 3.7%; 5.53 m of wire). Detailed routing took 44 minutes at eight threads (23,091, 6,834,
5,805, 70, 4, 4 and 0 violations), and its antenna round added 66 diodes for 34 nets and left 2.

ECO on the routed database
--------------------------

The first round repaired on the extracted parasitics: 20 buffers for 34 electrical misses, 23 cells
sized up and 35 pin swaps for setup, 3 hold buffers. Its own estimate went from -1.494 to -1.076 ns;
once the 150 changed nets had been routed again and extracted, the design read -1.679 ns. Repair
inserted no buffer for setup (``RSZ-0075 makeBufferedNet failed`` on the routed nets), and the
accumulator loop has only single-size cells, so sizing could not reach it. The same round on r07's
routed database (a trial outside the flow, four threads) went from -1.999 to -2.058 ns in the same
view, and mended its hold misses (-0.077 to +0.050 ns at the fast corner). With global-route
estimates in place of the SPEF, repair stopped at once (``RSZ-0074 Failed to build tree from global
routes``).

The second round first moves the buffer of such a stage next to its gate, on the 500 worst setup
paths, wherever that buffer is the only load and lies more than 30 um away. It moved 10 buffers,
then sized 10 cells, swapped 34 pins and added 5 buffers for electrical misses; 118 nets were routed
again (354, 92, 76, 1, 1 and 0 violations), and one antenna round added diodes for 3 nets and left
none. The loop's stage from the ``sg13g2_a221oi_1`` through its buffer went from 0.99 + 0.49 ns to
0.27 + 0.29 ns, and the final stage read -1.131 ns (acc_loop -0.779 ns) against -1.679 ns (acc_loop
-1.516 ns) after the first round. The worst path now ends at the result register
``acc_result_i[0]``, which sits on the free tree and is clocked 0.35 ns before the read-select
register that launches it.

The two rounds ran as the flow's stages 11 and 12, stage 11 with the ECO script of commit 49caa46
and stage 12 with that of commit e657477, which adds the buffer moves and takes the stage names from
the make rule; with the moves off the two scripts do the same. ``make`` would therefore run stage 11
again in this build folder. Stage 12 and the final stage were run with ``make -o 11_eco.odb``.

Own checks on the final layout: ``check-final`` fails on the acc_loop's -0.779 ns at the slow
corner (fast +3.993 ns; core clock insertion 2.772 ns mean, skew 0.530 ns extracted; macros lead by
0.79 to 0.91 ns). ``check-scan`` passes (nine chains, 2,744 shift cycles in Icarus), and so do
``check-reset-x`` and ``check-outline``.

Sign-off
--------

``signoff run signoff/gimpo_rake.toml`` in six parts side by side on the final files of r08
(``build/signoff/r08_drc``, ``r08_lvs``, ``r08_gatesim``, ``r08_logic``, ``r08_layout`` and
``r08_timing``, the last with ``--record``):

.. code-block:: text

   gatesim      pass   24 of 24 runs on the synthesized and the final netlist
   size, equiv, crossings                       pass   (48,305 cells, 57 crossings)
   structure    FAIL   3 dummy clock loads with undriven inputs (clkload470 to clkload472), left by the
                       tree stage's rebuilt entry trees; fixed in the tree stage after this run (a
                       trial of the fixed stage on the same placement left none, at the same timing)
   rtl          FAIL   2,154 of 10,852 registers and 310 of 1,718 macro inputs differ (same netlist as r07)
   placement, grid, routing, macros, power, ir  pass   (56.0% utilization; 0 router violations; 91.2 mW
                       on the workload, 43.3 mW of it in the clock; IR drop 0.22%, 2.6 mV)
   antenna      pass   (r07: 4 nets)
   lock, design, bench, coverage, corners, parasitics, clocks, sdc, constrained, exceptions   pass
   mutants      pass   28 of 30 and 18 of 20 (coverage 99.6% lines, 98.8% branches)
   slack        FAIL   setup slow -0.953 ns (720 endpoints, TNS -322.3 ns; acc_loop -0.598 ns); typical
                       +2.212, fast +2.574; hold met in both modes at every corner (fast +0.072 ns)
   electrical   FAIL   3 slew (macro inputs) and 12 capacitance misses at the slow corner, 1 capacitance
                       at typical, and the ring clock's root buffer with 16 loads at every corner
   lvs          pass   11 of 11 (the kit's memories as black boxes)
   drc          pass   0 errors (76 minutes at seven parts); the memories are black boxes and density is
                       not checked (the tool's notes)

Against r07 the slow-corner setup miss fell from -1.810 to -0.953 ns and its endpoints from 1,354 to
720; both hold misses and the antenna misses are gone, and the slew misses fell from 7 to 3. The worst
path (``r08_worst_paths.txt``) runs from ``u_acc.select_i_low[36]`` (clock at 2.797 ns) through the read
mux, the adder and the saturation into ``acc_result_i[0]`` (clock at 2.507 ns one period on): 7.48 ns
of data path and 0.29 ns of skew against it.

Next
----

- More of the second ECO round: the moves found 10 buffers on the 500 worst paths; the loop's other
  long stages (an ``sg13g2_o21ai_1`` into 32 fF, for example) are gates that drive two or more loads.
- A later clock for the accumulator result registers, which are captured early on the free tree.
- The flow timed with the Liberty that sign-off reads, so that its repairs aim at sign-off's figures.
- The synthesis change for the rtl check (state machines in their RTL encoding, write masks kept
  apart), measured on scratch syntheses only, and the merged reset registers.
