r07: the full design routed clean to the GDS
=============================================

RTL commit a457257 (FINGERS 3), flow at commit 2ddca68 with the final stage of 7ff8760, run from the
floorplan, scan and power-grid databases of r06 (their stage inputs unchanged). Four threads to
global route, seven for detailed routing and the final stage. Changes from r06, chosen in the trials
of ``r07_placement_trials.rst``:

- the accumulator file is placed by the timing-driven placer alone (no seeded array);
- after the tree's setup repair, strings of three or more rebuffer cells are removed and the repair
  runs again by sizing and pin swaps only (10 strings, 112 cells removed in this run);
- detailed routing writes the routed database before its antenna round and takes the fill cells out
  while the diodes are placed (0b572d9);
- the final stage times the extracted SPEF at each corner (3c81245); r06's stage report had timed no
  wires at all.

Stage figures
-------------

Flow reports (``build/flow/STAGE.rpt``): placement-estimated parasitics up to the tree, global-route
estimates at stage 9, and the design's own extracted SPEF (OpenRCX with the platform's
``IHP_rcx_patterns.rules``) at the final stage.

.. code-block:: text

   stage                        slow setup WNS / TNS      acc_loop   slow hold   fast hold   util
   5  global placement          -1.160 / -1,033.8         -0.955     +0.116      +0.050      54.29%
   6  repair                    -0.091 /     -2.5         -0.058     +0.116      +0.090      55.31%
   7  detailed placement        -0.063 /     -3.0         +0.014     +0.113      +0.088      55.31%
   8  tree, before repair       -1.231 / -1,219.5         -1.231     -0.418      -0.313      59.05%
   8  tree, after repair        -1.277 / -1,226.0         -1.269     +0.277      +0.097      59.84%
   9  global route, repaired    -1.553 / -2,097.5         -1.397     +0.302      +0.100      59.87%
   final, extracted             -1.585 / -1,852.9         -1.511     +0.191      -0.036      59.89%

   clock tree (own report, 8_cts.clock.rpt): core clock 10,719 registers, 2.792 to 3.570 ns at the slow
   corner, mean 3.142, skew 0.778 ns; fast 1.205 to 1.608, skew 0.403 ns; ring clock 90 registers,
   skew 0.042 ns; macros lead the registers by 0.70 to 0.79 ns at the slow corner
   final stage (final.clock.rpt, extracted): core clock 2.242 to 3.135 ns, mean 2.715, skew 0.893 ns
   at the slow corner; fast 0.896 to 1.318 ns, skew 0.422 ns

The tree cost the loop 1.25 ns: before it, with ideal clocks, the accumulator loop had +0.014 ns.
The worst accumulator path after the tree (``8_cts_before_repair.rpt``) launches from entry 28,
whose gate output takes 0.547 ns and five buffer levels to its flip-flops (3.556 ns), and captures at
entry 6, whose gate takes 0.225 ns and three levels (2.474 ns one period on): 1.08 ns of skew
against the loop. Placed freely, each entry's 32 flip-flops spread over the file's area, and the tree
builder gives each gated net a tree of its own depth. The worst path of the core clock group at
global route (-1.553 ns) runs from a read-select register on the ungated tree (2.786 ns) into an
entry flip-flop on a gated one (2.249 ns); both readings point at the entry trees.

Global route: no overflow on the first pass (``r07_congestion.txt``: Metal2 44%, Metal3 48%, Metal4
9%, Metal5 10%, TopMetal1 4%; 5.60 m of wire, against 7.72 m and 25 rounds in r06), 0 antenna
violations after repair, 107,879 fill cells.

Detailed route: 14,674 violations after iteration 0, then 6,805, 5,948, 79, 1 and 0 (46 minutes,
seven threads). The antenna round found 35 nets, added 73 diodes and routed again to 0 violations
(913, 168, 102, 0; 19 minutes). ``check_antennas`` then still listed 4 nets.

Final stage and own checks
--------------------------

The final stage timed its extracted SPEF at both corners (``final.rpt``): slow setup -1.585 ns (TNS
-1,852.9 ns), acc_loop -1.511 ns, fast hold -0.036 ns (TNS -0.047 ns). Own checks on the final
netlist and database: ``check-scan`` passes (nine chains, 1,339 to 1,340 flip-flops on the core clock
and 90 on the ring clock, 2,744 shift cycles in Icarus), ``check-reset-x`` passes (no output unknown
after reset), ``check-outline`` passes (after the fix of commit 7a10fe4, which lets the chain tracer
pass hold repair's delay cells), and ``check-final`` fails on the acc_loop's -1.511 ns at the slow
corner.

Sign-off
--------

``signoff run signoff/gimpo_rake.toml`` in five parts side by side on the final files of r07
(``build/signoff/full_gatesim``, ``full_logic``, ``full_layout``, ``full_decks``, ``full_timing``), and
the timing checks once more (``full_timing2``, with ``--record``) after the shift-mode constraints
gained the clock crossing's bound:

.. code-block:: text

   gatesim      pass   24 of 24 runs on the synthesized and the final netlist
   size, structure, crossings, equiv            pass   (48,305 cells, 57 crossings)
   rtl          FAIL   2,155 of 10,852 registers and 310 of 1,718 macro inputs differ from the RTL;
                       413 RTL registers without partner (the same as r06: same netlist)
   placement, grid, routing, macros, power, ir  pass   (0 router violations; 91.4 mW on the workload,
                       43.5 mW of it in the clock; IR drop 0.22%, 2.6 mV)
   antenna      FAIL   4 nets, ratios 213.7 to 279.2 (limit 200)
   lock, design, bench, coverage, mutants, goals, corners, parasitics, clocks, sdc, constrained,
   exceptions   pass   (512 symbol cycles; 99.6% lines, 98.8% branches; mutants 28/30 and 18/20)
   slack        FAIL   setup slow -1.810 ns (1,354 endpoints, TNS -1,184 ns); typical +1.753, fast
                       +2.502; hold fast -0.027 ns on one endpoint; in shift mode, first with 34 hold
                       misses of the clock crossing (-1.641 ns slow), which the constraints had left
                       unbounded there, then after the fix -0.049 ns on two scan-input paths at fast
   electrical   FAIL   7 slew (macro data pins), 12 capacitance and 1 fanout (the ring clock's root
                       buffer, 16 loads) misses at the slow corner; 1 capacitance at fast
   lvs          pass   11 of 11 (the kit's memories as black boxes)
   drc          pass   0 errors in 862 rules, run again on its own (build/signoff/drc_r07, seven parts
                       side by side, 81 minutes) after the first run had not finished its tiled back-end
                       part; the memories are black boxes and density is not checked (the tool's notes)
   record       n/a    written to runs/signoff.csv by --record

The worst setup path (``r07_worst_paths.txt``) runs from the read-select register
``u_acc.select_i_low[21]`` (clock at 2.810 ns, ungated) through the read mux, the adder and the
saturation into ``u_acc.g_entry[6].entry_i[13]``, whose gated clock arrives at 2.327 ns one period
on: 8.1 ns of data path and 0.48 ns of skew against it. The worst acc_loop path reads -1.779 ns.

Clock wire estimate (trial after r07)
-------------------------------------

The flow estimates clock wires with the platform's default clock RC (2.49 ohm/um and 0.145 fF/um),
while the tree is routed on Metal4 and above (Metal5: 0.68 ohm/um in the platform's layer table).
The tree's own estimate of r07 read 3.142 ns of mean insertion at the slow corner against 2.715 ns
extracted. The tree stage was run once more on the detailed placement of r07 with the clock wires
estimated as Metal5 (``set_wire_rc -clock -layer Metal5``, four threads, scripts outside the
repository): before repair the design read -1.073 ns (acc_loop -0.986 ns) against -1.231 ns
(acc_loop -1.231 ns) with the default estimate. Both are the stage's own estimates under different
wire models, so which tree is better shows only after routing; the change is not in the flow yet.
