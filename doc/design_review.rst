Design review
=============

The plan was reviewed against the requirements before design work, and a second set of cases was
worked through later. Each finding below has its failing case, its severity, the fix taken in the
specification, and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.
Runs of the flow are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The leaky update h + ((x - h) >>> k) needs two carry-propagate adds in series (7.10 ns against
       6.68 ns allowed), and the 16-bit difference wraps when x and h are at opposite full scale.
     - serious
     - ((h << K) - h + x) >>> K, one carry-save row and one adder of 17 + K bits, K an RTL parameter.
     - ``limits`` (x and h at opposite full scale); acc_loop +0.014 ns slow and +4.07 ns fast at
       placement (runs/r03_detail_place.rst)
   * - DR-2
     - Every entry belonged to one finger and one channel, so two updates of one entry were at least
       520 cycles apart and back-to-back updates could not be driven from the ports.
     - serious
     - One TPC entry per cell, updated by every finger of the cell. Two fingers at equal lags update
       it in consecutive cycles.
     - ``b2b_tpc``
   * - DR-3
     - A cell change that starts a few symbols before activation lacks most of the target's HS-SCCH
       subframe, which state load could not write.
     - serious
     - State load reaches every state that a later output depends on, memories through an indirect
       address and data pair. Fingers start at their next SF16 boundary after a load.
     - ``change_equal``, ``change_small``, ``change_under``, ``change_over``
   * - DR-4
     - A reset of one domain cleared the handshake's held data, so a read answered 0x0000 or a write
       went to address 0.
     - serious
     - Held registers have no reset. Read data only if the core reset stayed released until two ring
       cycles after the acknowledge, else an error. The core completes a request it has seen.
     - ``resets``
   * - DR-5
     - Enabling a finger behind the latest one added its symbols to sums already output, and disabling
       the latest finger left sums waiting for ever.
     - serious
     - Changes take effect at SF16 boundaries. Completion follows the frontier lag of the active
       fingers, which grows one chip per step towards a later finger and falls at once when the latest
       goes. A finger adds only where lag <= frontier lag.
     - ``finger_moves``
   * - DR-6
     - Banks and HS-SCCH buffers started from power-up contents, and partial sums survived a core reset.
     - serious
     - Locations are zeroed when consumed, and all seven memories are swept to zero after a core reset.
       Memory enables are off in test mode.
     - ``resets``; sign-off ``gatesim``: all twelve bench runs pass on the synthesized netlist from
       three random starts and from all ones, memories included (run r06); on run r07 all 24 runs
       pass on the synthesized and the final netlist (runs/r07_routed.rst), and so do all 24 on runs r08
       and r09 (runs/r08_closure.rst, runs/r09_closure.rst)
   * - DR-7
     - SRAM input hold (about 1.0 ns slow, 0.4 ns fast) fails with balanced clocks on 460 to 820 pins.
     - serious
     - Each macro's clock pin is clocked about 0.8 ns ahead of its interface registers.
     - at placement with the 0.8 ns advance applied to the macro clock pins: input hold +0.11 ns slow,
       +0.51 ns fast, read path +1.54 ns (runs/r03_detail_place.rst). The built tree of run r06 hangs
       the macros where they lead the mean register arrival by 0.67 to 0.87 ns at the slow corner
       (0.13 to 0.27 ns at the fast corner); hold repair after the tree mended SRAM inputs that
       missed by up to 0.333 ns at the fast corner (runs/r06_first_full_pass.rst). Run r07: leads of
       0.70 to 0.79 ns after the tree, and sign-off on the routed design finds no SRAM input among
       its hold misses (runs/r07_routed.rst). Run r08: leads of 0.79 to 0.91 ns on the extracted layout,
       and sign-off finds no hold miss in either mode (runs/r08_closure.rst). Run r09: leads of 0.885 to
       0.944 ns, and no hold miss at sign-off (fast corner +0.057 ns)
   * - DR-8
     - The sample buffer spanned 510.5 chips, not 512.
     - minor
     - Newest chips from the packing register, the oldest word read before its overwrite. The range is
       0 to 1,025 half chips and the delay register refuses more.
     - ``delay_limits``
   * - DR-9
     - The south slot and the combiner regions were too small for their logic.
     - serious
     - Register file and ring node north of the sample buffer. The slot holds port registers only.
       Combiner regions sized at 60% density.
     - layout picture of the placement (runs/layout_placed.png, run r03); the south slot holds port
       registers only
   * - DR-10
     - The cell area estimate was too low for the outline.
     - minor
     - The first synthesis replaces the estimate.
     - runs/synthesis.rst (39,972 cells at FINGERS = 3, 53.1% starting utilization in run r02)
   * - DR-11
     - The non-serving cell's memories filled before activation.
     - minor
     - Non-serving subframes are discarded and zeroed as they complete, after their fate is decided.
     - cell change runs with the target demodulated for a subframe before activation
   * - DR-12
     - The activation boundary was read as the frame-aligned HS-SCCH boundary.
     - minor
     - Subframe boundaries are HS-PDSCH boundaries, and the activation time is a source HS-PDSCH
       boundary given as frame and subframe.
     - cell change runs
   * - DR-13
     - A front end at the nominal rate kept its backlog after a reset.
     - minor
     - A chip step at most every 32 cycles, so a backlog drains.
     - ``pacing``; ``workload`` (symbol_cycles)
   * - DR-14
     - A second frame arriving during the first handshake was lost.
     - minor
     - Busy response in place; the master retries.
     - ``ring_b2b``
   * - DR-15
     - A horizontal clock trunk on TopMetal1 would cross the vertical supply straps.
     - minor
     - Vertical run on TopMetal1 between straps, horizontal legs on Metal5.
     - run r06: the trunk's leg and run are placed as planned, and global routing keeps the clock
       nets on Metal4 and above, where TopMetal1 carries vertical runs only. With the clock nets on
       Metal5 and TopMetal1 alone, global routing was still removing overflow after 110 rounds.
       Run r06's routed design had one Metal5 short between a macro clock net and an SRAM data net
       (sign-off ``routing`` and ``lvs``); runs r07 and r08 routed with no violation and pass ``routing``
       and ``lvs``, r08 with its two ECO rounds rerouting 150 and 118 nets

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With equal boundaries and a source finger at 480 chips, the target's first HS-PDSCH sums
       completed while the target was still non-serving and were discarded.
     - serious
     - Fates are decided per subframe at its own HS-PDSCH boundary. The first target subframe is
       output whole, held until the source's last HARQ record has gone out.
     - ``change_equal`` (source finger at 960 half chips)
   * - SR-2
     - Adding every F-DPCH symbol to one TPC entry mixed symbols of two fingers more than 256 chips
       apart.
     - serious
     - ``tpc_pos`` per cell selects the one F-DPCH symbol of each slot that is added, so additions are
       a slot apart.
     - ``b2b_tpc`` (fingers 300 chips apart in lag, and at equal lags)
   * - SR-3
     - An activation written less than two slots ahead found the target's HS-SCCH subframe already
       discarded.
     - serious
     - Every subframe's HS-SCCH sums are held until its HS-PDSCH boundary, where its fate is decided.
     - ``change_small`` (activation written one slot ahead)
   * - SR-4
     - The sample buffer was neither swept after reset nor reachable by state load.
     - serious
     - The sweep zeroes all seven memories. The sample memory, packing register and write position are
       in the state load.
     - ``pacing`` (sample buffer loaded); gate-level simulation from random starts
   * - SR-5
     - Disabling the last source finger before activation could block the change or output every sum
       at once.
     - serious
     - With no active finger the frontier lag grows to 512 chips, so completion follows the cell counter
       and the remaining sums go out as they stand, then the HARQ record.
     - ``change_under`` (last source finger disabled half a subframe ahead)

Findings during implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IR-1
     - With the lag taken as floor(d/2), a finger's delay moved both the sample it read and the chip it
       took it for, so every finger despread the cell counter's reference path.
     - serious
     - A lag register separate from the delay. The finger follows the path at 2l - d half chips.
     - every bench run (each finger tracks a path of the synthetic channel); ``delay_limits``
   * - IR-2
     - Owner passed to the target only after an output subframe, so a source cell disabled a subframe
       before activation kept the output for ever.
     - serious
     - Owner passes at the end of every subframe of the owner's cell when the next fate is not output.
     - ``change_over``
   * - IR-3
     - A configuration write landing while a chip step was being served changed codes or thresholds that
       the combiners and the pilot unit read late in that step.
     - minor
     - reg_file applies its writes only with the datapath quiet and holds new steps meanwhile.
     - ``ring_b2b`` (writes while chip steps run)
   * - IR-4
     - Output fields changed while their valid bit was low, so mutants on them could not be seen.
     - minor
     - Fields hold the last record while valid is low, 0 after reset.
     - bench check on every run
   * - IR-5
     - The placer spread the accumulator file over about 800 by 250 um, so each entry's gated clock
       tree had its own depth and load, and the accumulator loop lost 1.1 to 1.4 ns between placement
       with ideal clocks and the built tree.
     - serious
     - The entries' clock gates share one branch of the tree. The bit-sliced array of r05 and r06
       read worse at global route than free placement (r07), so runs r07 and r08 placed the file
       freely. From run r09 the file and its loop logic are placed in a fence in the west centre
       (CR-2).
     - ``runs/r05_clock_tree.rst``; the routed run (``runs/r06_first_full_pass.rst``); run r09
       (``runs/r09_closure.rst``)
   * - IR-6
     - Synthesis shares one tie cell of each kind across the die: the tie-high cell drove 1,071 pins,
       against the kit's fanout limit of 8.
     - minor
     - Each constant pin gets its own tie cell beside it before repair.
     - sign-off ``electrical`` in the routed run
   * - IR-7
     - After scan stitching, the ring chain's swapped scan ports and the scan outputs' old tie drivers
       left nets named like the ports, which the written netlist merged with them (undriven and
       fighting drivers on ``scan_in`` and ``scan_out``).
     - serious
     - The ring chain's first flip-flops change nets instead of the ports, and the old drivers are
       removed.
     - sign-off ``structure``; ``check-scan`` on the final netlist
   * - IR-8
     - With release 1.2's netlist, detailed placement inside the accumulator file's fence, with the
       cells in its box joined to it, pushed the file's cells outward by 72 um at the median (3.6 um in
       release 1.0) and left the loop at -5.4 ns; the same global placement was then 2.7 um from legal.
     - serious
     - The fence shapes global placement only and is released before detailed placement.
     - run r16 (stopped at the tree stage) and the detailed placement trials on its global placement;
       run r17: acc_loop +0.57 ns after the tree, +1.05 ns after global routing

Closure review
--------------

The routed layout and the sign-off reports of run r08 were read once more after that run. Each finding
is stated here with its fix and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The floorplan derived the die from the synthesized area whenever no width was set, and none
       was, so any change of synthesis moved the frozen outline.
     - serious
     - The flow pins the die and core of the RTL freeze, and the outline check fails on any other
       die or core.
     - ``check-outline``, and ``check-outline-bad`` on a die 4.8 um wider; run r09 keeps the frozen
       outline at 53.94% starting utilization
   * - CR-2
     - The accumulator loop had 0.014 ns at detailed placement with ideal clocks and missed by
       0.6 to 0.8 ns on the routed layouts of r07 and r08. Its adder and saturation were mapped to
       cells that the kit has in one drive only, the file was spread over 840 by 280 um with wires of
       200 um inside the loop, and placement reserved nothing for the loss to come. The flow also
       timed with the kit's Liberty, 0.19 ns more pessimistic on that path than the one that
       sign-off reads.
     - serious
     - The loop is mapped first and on its own for delay without the single-drive complex gates.
       The file and its loop logic are fenced in the west centre at 60% density. Until the tree is
       repaired, the entries' capture clock takes 0.8 ns more setup uncertainty. The flow times with
       the platform's standard-cell Liberty.
     - run r09: the loop takes 13 stages and 3.36 ns without wires (21 and 4.42 ns before), +1.13 ns
       at detailed placement, +0.49 ns at global route and +0.87 ns on the extracted final layout at
       the slow corner; sign-off setup +0.054 ns at the slow corner (``runs/r09_closure.rst``)
   * - CR-3
     - The figures of r08 came from two commits' scripts, and make would have run its first ECO round
       again.
     - serious
     - Every figure of the closing run comes from one commit's flow through make, started from an
       empty build folder, and the inputs of every stage are unchanged since it ran.
     - run r09 (``runs/r09_closure.rst``)
   * - CR-4
     - The clock tree had 2.8 ns of insertion at the slow corner and 43.3 of 91.2 mW in the clock, and
       no report gave insertion by branch.
     - minor
     - The tree and final stages report insertion and skew for the trunk, the accumulator file, the
       macros, the free tree and the ring clock at both corners.
     - run r09 (``8_cts.branches.rpt``, ``final.branches.rpt``). A trunk of two stages 700 um apart
       cut 0.31 ns of insertion with equal skew on r08's placement, before repair only; it is not yet
       in the flow (``runs/r09_closure.rst``)
   * - CR-5
     - The ring clock's root buffer drove 16 loads against the kit's limit of 8.
     - minor
     - Clock nets of more than eight loads are split into groups of eight after the builder and after
       the skew and macro steps.
     - run r09: the ring clock's root was split into two groups of eight, and sign-off finds no
       fanout miss
   * - CR-6
     - Three macro inputs missed their 0.595 ns slew limit and thirteen combiner sums the 300 fF
       capacitance limit at sign-off, although the ECO's electrical repair had found them. Repair
       before routing met the limits with nothing to spare, and routing and antenna diodes added the
       rest.
     - minor
     - Electrical repair keeps 20% slew and capacitance margins before routing and 10% in the ECO.
       The ECO's repair sized its fixes on Steiner estimates below the routed wires' capacitance, so
       two electrical rounds after the timing rounds read every miss from the extracted layout and
       buffer or size up its net (``flow/eco_electrical.tcl``); their routing fails on any violation
       left.
     - run r09 still had 13 slew and 15 capacitance misses at sign-off; run r10 (the electrical
       rounds on r09's layout) has none: sign-off ``electrical`` passes all 19 items
       (runs/r10_closure.rst)
   * - CR-7
     - The rtl check found 2,154 registers and 310 macro inputs different from the RTL. Synthesis
       recoded state machines, merged the 32 or 64 unreset byte-mask registers of each memory
       wrapper into one, and merged equal registers across fingers and within cells.
     - serious
     - State machines keep their encoding, every flip-flop is split into single bits and kept while
       synthesis runs, and unread ones are removed after it. The specification gives the reason the
       pin registers have no reset.
     - run r09: sign-off ``rtl`` passes, 10,922 of 11,055 registers proved and the multiplier
       registers on random runs; ``equiv`` and ``structure`` pass

Release 1.2 review
------------------

The clock gating and tree plan of release 1.2 (Gimpo-RAKE specification, Clock gating and Clock tree)
was reviewed from the requirements, the specification and r14's power attribution alone. The cases
that hold are listed after the findings.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A new gate over a bank of four to eleven bits can be left by the tree builder driving the
       registers' clock pins itself. At the typical corner an ``sg13g2_slgcp_1`` into eight scan
       flip-flops and 10 to 15 fF of wire gives 146 to 166 ps of slew against the 150 ps limit.
     - serious
     - The tree stage gives every gate whose registers sit on its own output one ``sg13g2_buf_4``
       that takes them (``flow/cts.tcl``, gate drivers).
     - sign-off ``clocks`` and ``electrical`` in the closing run
   * - PR-2
     - The plan claimed 8 to 10 mW from smaller tree buffers and "a quarter" of a gated branch's cost
       while open. Driving the leaf net costs the same with any buffer, so an open branch keeps about
       45%, and the saving is bounded by the buffers left free, about 670 ``buf_16`` equivalents.
       Gating alone already reaches 66 to 72 mW.
     - minor
     - Figures corrected. The tree was still changed, after trials showed no loss of slack at
       global routing and half the clock power (``runs/r15_tree_trials.rst``); a power run of gating
       alone on release 1.1's tree was not made.
     - ``runs/r15_tree_trials.rst``; sign-off ``power`` in the closing run
   * - PR-3
     - The plan counted 192 banks, but an enable per register needs at least 261 gates (30 CQI_THR
       entries, two halves of each 18-bit code).
     - minor
     - The specification lists 290 gates by unit, counted in the synthesized netlist (343 with the
       53 of release 1.1), and their overhead of about 0.8 mW.
     - synthesis of the release 1.2 RTL (``sg13g2_slgcp_1`` count)
   * - PR-4
     - The table gave enables as "its own step or load strobe". Banks with more than one source (the
       cell counters, the output engines' positions, the Gold code states) would then lose a ring
       counter write, a counter reset or a finger start.
     - minor
     - Every enable is the bank's complete load condition, the union of its sources, with the data
       multiplexer between sources kept; the specification names the multi-source banks.
     - the bench's twelve runs at RTL and on both netlists; sign-off ``equiv`` and ``rtl`` (gates
       proved as enables); an equivalence proof of each changed module against release 1.1's with
       the test enable at 0 (register file, memory wrappers, sample pipeline, step control, cell
       timing), run by hand and not committed
   * - PR-5
     - Power figures in the plan's text did not match the attribution, and the memory wrappers' row
       took 32 flops of the last row.
     - minor
     - Text and table corrected (macros 2.61 mW, 5.4 uW for a free register with an enable, 384 read
       data flops).
     - none (text)
   * - PR-6
     - The Memories section said the read capture loads at every edge, and the scan paragraph left
       the accumulator entries' gates out.
     - minor
     - Both corrected.
     - none (text)

Cases worked that hold: an enable against a gate 0.46 to 0.74 ns earlier than its registers at the
slow corner (5.7 to 6.0 ns for the enable with 5% OCV, against 6.06 ns for the old multiplexer path);
a ring write or state load, once every source is in the enable (PR-4); the accumulator entries'
back-to-back updates, whose gates are unchanged; asynchronous reset of gated registers and capture
with ``test_mode`` high, as for release 1.1's gates; scan shift with every gate held open by
``scan_en``; a cell disabled and enabled mid-subframe, whose activity and fate bits stay free; the
sweep after reset, which writes through the free pin registers; the open gates' cost at the chip
step's duty (under 1 mW); slew, fanout and skew with ``sg13g2_buf_4`` leaves; the outline, since the
removed multiplexers and smaller buffers outweigh the gates' area; crossings and equivalence.

Release 1.3 review
------------------

Release 1.3 adds the 153.6 MHz grade (Gimpo-RAKE specification, Speed grades). Its change request
came with five findings from reading release 1.2 (S-1 to S-5). The plan, the measured table of run r22
and the RTL changes were then reviewed from the requirements, the specification and the plan alone,
with the RTL and the model read to build cases (SR-1 to SR-5). The reviewer built the locked
testbench with checkers bound into the design that compare each new register with the release 1.2
expression it replaces, and ran all fourteen tests at 7.234 ns with no mismatch. Those checkers are
not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The core clock skew is 1.305 ns at the slow corner, a fifth of 6.510 ns, because the branches
       below the clock gates are not balanced with the rest of the tree.
     - serious
     - Late nodes hang below tap buffers instead of loading the tree nets (Release 1.3 tree), and the
       accumulator loop's input registers join the file's branch (SR-2). The specification allows
       0.5 ns of skew; trials and r23 reached 0.92 to 1.16 ns at global routing and the closing run
       r25 0.985 ns at sign-off. Release 1.5 also corrects the tree on the extracted routed layout
       (Clock tree), which gave 0.702 ns at sign-off in r33, so the allowance is not met and stays open (tb/pending,
       clock_skew_1_3). Setup closes at both grades with it.
     - ``runs/r22_tree_trials.rst``; the clock report of each run (``final.clock.rpt``), which
       serves both grades since the tree does not depend on the period
   * - S-2
     - Every endpoint with less than 0.724 ns of slack at 7.234 ns fails at 6.510 ns (884 in r22),
       among them the pilot unit's 32-bit sum and clock gate enables timed to the gate's early clock
       pin.
     - serious
     - The fixes of the Speed grades table, by class.
     - ``runs/r22_grade_measure.rst``; sign-off ``slack`` of both configurations (r25: +0.080 ns at
       6.510 ns, +0.804 ns at 7.234 ns, slow corner)
   * - S-3
     - The SRAM read and the macro inputs' setup depend on the macro clock lead.
     - minor
     - Re-derived at 6.510 ns from r22: the read needs at least 0.23 ns and the inputs allow up to
       3.2 ns, so 0.8 ns is kept (Release 1.3 tree), with SR-4's margin per register.
     - sign-off ``slack`` of both configurations at both corners; ``check_final.log`` (lead; r25:
       0.673 to 0.702 ns at the slow corner)
   * - S-4
     - Hold is +0.053 ns functional and +0.051 ns shift at the fast corner, against 50 ps of
       uncertainty.
     - minor
     - Hold does not depend on the period, so both grades share one figure; the flow repairs hold
       with a margin of 0.1 ns at the tree stage.
     - sign-off ``slack`` hold at every corner in both modes, both configurations (r25: +0.050 ns
       functional and +0.050 ns shift at the fast corner)
   * - S-5
     - Two survivors of the mutants check are test gaps: the rebase onto a negative base in
       ``cell_timing`` and packing lane 1's write in ``sample_buffer`` with lane 1's register last on
       the bus.
     - minor
     - Tests ``frame_start`` and ``load_reads``, a second bench of the locked testbench, since the
       bench check takes twelve runs; each fails on its mutant applied by hand.
     - sign-off ``mutants`` and ``coverage`` (tb/README.rst)
   * - SR-1
     - The combiners' multiplier input stage (``factor_a`` to ``part_a``) fails at 6.510 ns even
       without skew (-0.139 ns in r22), and three more of its paths stay under the +0.7 ns that the
       budget asks at zero skew.
     - serious
     - The multipliers take three stages (byte by nibble products, the outer and middle sums, the
       product), with the F-DPCH request moved from tick 8 to tick 9 and no output latency change.
     - bench ``b2b_tpc`` and ``workload``; routed timing at 6.510 ns
   * - SR-2
     - The loop's read selects, write flags and addends launch the loop from the free tree, up to
       0.62 ns after the entries, so ``acc_loop`` (+0.446 ns entry to entry in r22) held neither the
       loop's worst path (-0.194 ns from a select) nor its budget, whose table still worked against
       7.234 ns.
     - serious
     - The loop's input registers hang on the file's branch with as many clock stages as an entry
       (``flow/cts.tcl``), ``acc_loop`` is launched by them too in both grades' constraints, and the
       loop table is recomputed at 6.510 ns.
     - ``check-final`` (``acc_loop`` at both corners); ``runs/r22_grade_measure.rst``
   * - SR-3
     - The pilot unit's CQI product (``threshold`` to ``product``) and low square stay under the
       budget's margin on the plan's own estimates.
     - serious
     - The product's 32-bit addend is registered every cycle, and the square takes three stages
       (six small products, the diagonal and cross sums, the square), one more cycle inside the pilot
       pipeline that its busy flag covers. Logic outside the loop is mapped for delay, without which
       the product's adder mapped to 5.1 ns.
     - routed timing at 6.510 ns (trial t9: every path within a unit passes before the ECO rounds);
       bench ``workload`` and ``limits``
   * - SR-4
     - The macro clock lead is taken against the mean register arrival, but a read capture register
       0.5 ns early leaves 0.07 ns of the read's margin.
     - minor
     - The lead window is stated per pin register, and the clock report gives each wrapper's read
       capture registers against its macro's clock pin.
     - ``final.clock.rpt``
   * - SR-5
     - The clock gating section gives 290 gates; release 1.3 adds the pilot unit's error gate and a
       gate for each combiner's TPC pair.
     - minor
     - The clock gating section gives release 1.3's gates, 348 in all.
     - synthesis (``sg13g2_slgcp_1`` count, 348 on the RTL at commit eb29ecf)

Cases worked that hold: back-to-back updates of one entry, with 108,612 accumulator requests of the
combiners equal to release 1.2's request of the same cycle; the finger rows, the weighting add, the
pilot unit's operands and split sums across chip step boundaries, none of which is read half done;
the quiet condition before a register access, which still takes in the open steps, the service, the
chain and the pilot unit's busy flag; a refused access, whose read data is still forced to zero; the
subframe boundary and frontier wrap across counter writes on a boundary and 113,984 frontier
advances with 8 frame wraps; reset and scan of every new register; and the budget's figures.
