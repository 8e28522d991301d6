r09: the accumulator loop mapped, fenced and given margin, from an empty build folder
=====================================================================================

RTL commit a457257 (FINGERS 3, unchanged). The flow ran through make from an empty build folder at
eight threads, with the scripts of commits 5011bfa (synthesis to detailed placement), c2788bc (tree
and global route) and af42134 (detailed routing, ECO rounds, final stage). Each later commit changed
only files that no earlier stage reads, so at the last of them every stage's stamp equals the inputs it
ran with and make rebuilds nothing. Changes from r08:

- synthesis keeps state machines in their encoding (``-nofsm``), marks register names before the
  clean-up, splits every flip-flop into single bits and keeps it while synthesis runs, and maps the
  accumulator loop first and on its own for delay, without the complex gates that the kit has in one
  drive only;
- timing and repair read the platform's standard-cell Liberty, which sign-off reads, and the kit's
  macro views (the platform's 256 x 64 view has a quoted ``max_capacitance`` that OpenSTA reads as
  zero, and repair then stopped at once with RSZ-0169);
- the floorplan takes the frozen die and core instead of deriving them, and the rows beside the
  keep-out start three sites east of it;
- the accumulator file and its loop logic are fenced in the west centre at 60% density for global and
  detailed placement, and the fence is removed after detailed placement;
- the entries' capture clock takes 0.8 ns more setup uncertainty until the tree is repaired;
- electrical repair keeps 20% slew and capacitance margins before routing and 10% in the ECO;
- 42 spare-cell groups (336 cells) are inserted before detailed placement;
- the tree stage splits clock nets of more than eight loads and reports arrival by branch;
- an ECO round that finds nothing to repair passes the routed database on.

Diagnosis
---------

r08's loop data path took 7.48 ns on the routed layout against the 6.67 ns that the period leaves.
Three causes were read from its reports and measured on scratch runs before this one.

Mapping. ABC's default script mapped the adder and saturation to 21 stages after the entry
register, thirteen of them cells that the kit has in one drive only, so neither repair at placement
nor the ECO could size them (``RSZ-0075 makeBufferedNet failed`` on the loop's drivers in r08's second
ECO round). Mapped first with a delay script (``&syn2; &if -g; &synch2; &if -g; &dch -f; &nf``) at
3.0 ns and without ``a221oi_1``, ``nand3_1``, ``nand3b_1``, ``nand4_1``, ``o21ai_1``, ``mux4_1``,
``xor2_1`` and ``xnor2_1``, the loop has 13 stages and 3.361 ns from the entry's clock to its D without
wires, against 4.417 ns, for 368 more cells. The floorplan stage's report (``2_floorplan.rpt``, no
placement and ideal clocks) gives that figure in every run.

Placement. The placer spread the file over 950 x 370 um around (1,658, 741) um, between the HS-SCCH
buffers and about 1,400 um from the fingers, which feed it from 2,521 registers. Fenced at
(634.08, 559.44) to (1,206.72, 941.22) um with its loop logic (3,862 cells, the cells that lie in the
fan-out of the entries' outputs and the fan-in of their inputs), a trial on r08's power grid gave the
loop +0.235 ns at detailed placement with ideal clocks against +0.014 ns, with a 974 um worst-path
wire length against 1,197 um. The placer counts every placement blockage of the die against the
fence's free area, which then goes negative (``GPL-0302`` with a target density of -0.17, then
``GPL-0307`` divergence), so the blockages are lifted for global placement alone; the rows are already
cut under every one of them. Buffers that repair puts in the fence join its group before each
detailed placement (1,012 in this run).

Margin. With ideal clocks the loop had 0.014 ns at detailed placement in r08 and -0.779 ns routed.
The 0.8 ns between the two is now taken as extra setup uncertainty on the entries' clock pins until
the tree's repair, so that placement repair buffers and sizes the loop while it still can. The
uncertainty is set on pins, which ``read_tree_constraints`` does not clear when it reads the
constraints again, so it holds through the tree stage's repair as well and ends with global route.

The placer's ``GPL-0106 Timing-driven: worst slack 0`` is not the design's slack. A debug trace of
r08's stage 5 showed 5,336 nets weighted (up to 3.63) at the first timing pass, where every net still
had positive slack (worst +0.354 ns on combiner nets, the loop's nets at +0.53 ns), so the weights
went by rank to the combiners and raising them changed nothing. The message prints the first net of
the resizer's list. The fence makes the weights matter less for the loop.

Trials before the run
---------------------

Each ran outside the flow (scripts copied outside the repository) on r08's databases or on scratch
syntheses of the same RTL:

.. code-block:: text

   trial  start                  change                                        result
   S9     synthesis              loop mapped first for delay without the       13 stages, 3.361 ns without wires
                                 single-drive complex gates                    (21 stages, 4.417 ns); +368 cells
   R9     synthesis              flip-flops split and kept during synthesis    rtl check: all 7 items pass (780 s);
                                                                               before it 123 of 11,030 registers
                                                                               differed with keep on some cells
   P9     r08's power grid       accumulator fence, kit Liberty, no margin     acc_loop +0.235 ns at detailed
                                                                               placement (r08 +0.014), all -0.029
   r09a   r09's first synthesis  platform Liberty and the 0.8 ns margin,       acc_loop -0.437 ns with the margin
          (no loop mapping)      no fence                                      (+0.363 without) at repair; stopped
                                                                               at stage 7 by a settings mismatch
   C9     r08's placement        ring root split, branch report; trunk of      no clock net over eight loads; two
                                 two stages 700 um apart (part B)              trunk stages cut 0.31 ns of
                                                                               insertion with equal skew
   SP9    r08's repair and final spare cells, clocked or tied                  clocked spares: structure, equiv,
                                                                               crossings, constrained, clocks and
                                                                               gatesim pass; no [[allow]] entry is
                                                                               needed (listed ones match nothing)

The rtl check's remaining misses after ``-nofsm`` traced to two merges. ``opt_merge`` joined
flip-flops of equal next state (the step pulse of all six fingers, ``u_ring.position[0]`` with
``ring_out_frame``, the sequencer's HS-SCCH read selects with the combiners' memory selects, the
rounding shift of the Q output with that of I), and ``wreduce`` joined the copies of a sign bit within
one cell (``u_comb_*.stage_i[15:13]`` with bit 12). A ``keep`` stops the first only where both cells
carry it and never the second. The sign-off help says that merged registers are handled, yet the
check failed on these merges (``u_comb_0.stage_i[13]``: only in the RTL, its readers unmatched); the
same RTL synthesized without them passes every item, so no row of the pending list is needed for it.

Stage figures
-------------

Flow reports (``FLOW_BUILD/STAGE.rpt``, the corner scaling of r08, the platform's Liberty). Up to the
tree's repair, the entries' captures carry the 0.8 ns margin, so acc_loop there reads 0.8 ns below
its plain slack. The routed state is ``11_eco_routed.rpt``, from the extraction before the first ECO
round.

.. code-block:: text

   stage                          slow setup WNS / TNS    acc_loop   slow hold   fast hold   util
   2  floorplan (no wires)              -               +2.593     -           -           48.77%
   5  global placement            -1.829 /  -43.99        +0.431     +0.107      +0.050      55.09%
   6  repair                      +0.012 /    0           +0.434     +0.107      +0.089      56.23%
   7  detailed placement          -0.051 /   -0.07        +0.333     +0.110      +0.088      56.39%
   8  tree, before repair         -0.628 / -104.99        -0.011     -0.098      -0.058      60.00%
   8  tree, after repair          -0.100 /   -0.17        +0.184     +0.308      +0.100      60.41%
   9  global route, before repair -1.579 /  -46.29        +0.492     +0.152      +0.024      60.41%
   9  global route, repaired      -0.919 /  -42.18        +0.492     +0.250      +0.100      60.52%
   10 routed, extracted           -0.022 /   -0.06        +0.870     +0.226      +0.017      60.53%
   11 first ECO round, extracted  -0.596 /   -5.13        +0.868     +0.227      +0.058
   final, extracted               +0.054 /    0           +0.868     +0.231      +0.057      60.54%

   r08 for comparison: detailed placement acc_loop +0.014 (no margin), tree -0.952 / acc_loop -0.904,
   global route -1.615 / -1.537, routed -1.494 / -1.393, final -1.131 / -0.779

The floorplan's setup figure is a reset recovery path through the unbuffered reset net and means
nothing before placement. At global route the worst path ran from combiner 0's ``z_kind`` register
to bank 0_0's write data through a string of ``sg13g2_buf_1`` and an ``a22oi_1`` of 2.18 ns, and the
estimate there was again about 0.9 ns more pessimistic than the extracted layout.

Clock tree (``8_cts.branches.rpt``, slow corner): the accumulator file's 1,408 registers arrive within
0.061 ns (mean 2.653 ns), the free tree's 9,677 within 0.336 ns (mean 2.658 ns), and the macros lead
the registers by 0.81 to 0.88 ns. The ring clock's root net drove sixteen leaf buffers as in r08 and
was split into two groups of eight. Detailed routing took 47 minutes to 0 violations, then antenna
repair (52 nets) and rerouting.

The ECO rounds
--------------

The routed and extracted layout had -0.022 ns (three endpoints, ``u_timing_1.largest``), 0.017 ns of
fast hold and 46 slew and capacitance misses at the round's 10% margins. The first round's electrical
repair inserted 25 buffers in 93 nets and resized 6 cells (``11_eco.log``: 35 slew, 14 fanout and 48
capacitance misses found), timing repair then read -0.121 ns and resized three cells, and hold repair
added five buffers. The changed nets have no parasitics until the next extraction:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

so they were timed without wire. Extracted again by the second round, the first round's result read
-0.596 ns, through one of its new buffers (``fanout24447``, an ``sg13g2_buf_1`` of 0.767 ns on
finger 1_0's ``active`` net). The second round moved three buffers to their drivers and its repair
reached +0.054 ns by six resizes and one pin swap; the final extraction reads the same +0.054 ns. The
second round also found 22 slew and 45 capacitance misses at its margin and repaired 67 nets with two
buffers, and those nets were not extracted again before the final stage. That is why sign-off still
reads electrical misses (below), and it is the same blindness that let the first round lose setup.

Sign-off
--------

``signoff run`` on r09's files, in parts side by side (``build/signoff/r09_*``): function (lock,
design, bench, coverage, mutants), gatesim, logic (size, equiv, rtl, structure, crossings, frozen),
layout (placement, macros, grid, routing, antenna, power, ir), timing (corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and the project checks), lvs and drc.

.. code-block:: text

   part        verdict   checks
   function    PARTIAL   lock, design, bench (512 symbol cycles), coverage (99.6% lines, 98.8%
                         branches), mutants (28 of 30, 18 of 20): pass
   gatesim     PARTIAL   gatesim: 24 of 24 runs pass on the synthesized and the final netlist
   logic       FAIL      size, equiv, rtl (10,922 of 11,055 registers proved, 133 on random runs),
                         structure: pass; crossings: fail on stale entry names; frozen: N/A
   crossings   PARTIAL   crossings with the entries renamed: pass, 57 crossings
   layout      PARTIAL   placement, macros, grid, routing (0 router violations), antenna, power
                         (103.2 mW, 53.1 mW in the clock), ir (0.23%, 2.8 mV): pass
   timing      FAIL      corners, parasitics, slack (setup +0.054 ns slow, hold +0.057 ns fast),
                         clocks (skew 0.550 ns, mean arrival 2.683 ns slow), sdc, constrained,
                         exceptions: pass; electrical: fail, with the fanout row still on the list
   electrical  OPEN      electrical with the fanout row removed: 13 slew and 15 capacitance misses
                         at the slow corner, all under the pending rows
   record      PARTIAL   lock, design, bench, placement, corners, parasitics, slack, constrained,
                         exceptions, goals (die area, symbol cycles): pass; runs/signoff.csv written
   lvs         PARTIAL   lvs: pass (the memories as black boxes)
   drc         PARTIAL   drc: pass, 0 errors (4,568 s at eight jobs; the memories as black boxes,
                         density not checked)

The logic part first failed ``crossings``: its entries named the handshake registers by their old
flattened names (``hs_req``, ``u_rst_core.released``), which the register-name marks of the new
synthesis replaced with the registers' own (``u_ring.hs_req``, ``u_rst_core.u_sync.stage2``). With the
entries renamed, crossings passes (``r09_crossings``, 57 crossings). The timing part's ``goals``
item reports an error in any run that leaves out the checks that measure its figures (bench and
placement), so goals are judged by the record run.

Hand-off views and own checks
-----------------------------

``make views`` built every view from the final database; its netlist step first stopped on the spare
cells' do-not-touch marks (``ODB-0362``, ``ODB-0372``), which it now clears before it removes them.
``make own-checks``: check-outline and check-outline-bad, check-final (acc_loop +0.868 ns slow and
+4.711 ns fast, macros leading by 0.885 to 0.944 ns), check-final-bad, check-scan (9 chains,
11,133 flip-flops) and check-scan-bad, check-reset-x and check-reset-x-bad, and check-views (GDS, LEF,
pin order, Liberty models within 5 ps of the flat block at both corners, SDC) with its four -bad
targets all pass.

Open after this run
-------------------

- Electrical: 13 slew and 15 capacitance misses at the slow corner (pending list). The ECO's repair
  times what it changes without parasitics, so its fixes are not read again before the final stage.
  Next: a repair round that extracts again after its changes, or parasitics estimated for the changed
  nets in the ECO, and larger drives for the read-mux cells (``sg13g2_mux4_1``) before routing.
- The setup margin at the slow corner is 0.054 ns, on the pilot unit's product register. The ECO's
  first round lost 0.57 ns by the same blindness and its second won it back.
- The placement margin of the loop stays through the tree stage's repair, since
  ``read_tree_constraints`` does not clear the pin uncertainty; the comment in the timing set-up says
  "until the tree is built". The tree's repair thus aims at 0.8 ns more on the loop than it needs.
- The tree stage's second split of crowded clock nets names its buffers from zero again and would
  stop on a name clash if it ever found a crowded net (it found none in r09). Found by a trial on r08's
  placement; the fix waits for the next run of the tree stage, so that this run's stamps hold.
- The functional constraints' comment says test_mode leaves the clock gates to their enables; the
  gates' test enable is ``scan_en``. The shift constraints' comment is corrected; the functional one
  waits for the next run, since the file is an input of every stage.
- A shallower trunk (two stages 700 um apart) cut 0.31 ns of insertion on r08's placement with equal
  skew; not yet in the flow.
- The timing part's ``goals`` item needs the bench and placement figures in the same run, so goals
  and ``record`` are judged in a run of their own (``r09_record``).
