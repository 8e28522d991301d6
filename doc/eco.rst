Gimpo-RAKE ECO on the routed database
=====================================

Gimpo-RAKE's routed database is changed in two ways. The flow's repair rounds, two for timing and
two for slew and capacitance, work on the extracted routed layout before release. They add, resize and move cells, so they may change every
layer. After release, a change of function is made in the metal layers alone, with spare cells, and
the base layers stay as they were released.

Repair rounds
-------------

Stages ``11_eco`` and ``12_eco`` run the same script (``flow/eco.tcl``) on the database of the stage
before, ``10_detail_route`` and ``11_eco``. The second round differs only in that it first moves
buffers on the worst setup paths. Each round takes these steps:

1. The routed database is extracted in an OpenROAD session of its own, with the clock stage's nets
   renamed first (suffix ``_net``). Extraction turns the router's patches into non-orthogonal wires,
   which detailed routing in the same session then refuses (DRT-1010). A net named like the buffer
   that drives it kept under half its capacitance when read back from the SPEF, whose name map nets
   and instances share.
2. The SPEF is scaled to 1.12 times the capacitance for the slow corner and 0.88 times for the fast
   corner, read at each corner, and the state before the changes is reported (``STAGE_routed.rpt``).
3. A round with nothing to repair writes the routed database on unchanged and stops. That is the case
   when setup and hold slack at both corners are at least the round's margins and no pin misses its
   slew or capacitance limit. Every round that changes anything routes its changed nets and its
   antenna diodes again, so a clean layout is not put through that.
4. The pins and places of every cell are recorded. The fill cells are taken out so that new and
   resized cells find room beside their old places, and incremental global routing starts with the
   layer settings of global routing.
5. In the second round, on the 500 worst setup paths, a buffer that is the only load of a gate's
   output and lies more than 30 um from it is moved next to the gate, so that the long wire hangs on
   the buffer's drive.
6. Electrical repair with 10% slew and capacitance margins, then setup repair of every failing
   endpoint with a margin of 0.05 ns, then hold repair with a margin of 0.05 ns, all on the extracted
   parasitics and within 70% utilization.
7. Every cell that neither changed nor moved is locked, so that legalization moves only new, resized
   and moved cells.
8. Every net whose pins changed or whose cells moved or changed size loses its wires and is routed
   again by incremental global routing. Every other net keeps its wires.
9. The fill cells go back, supplies are connected, and detailed routing runs its six iterations.
10. Up to two antenna rounds follow, each taking the fill out for the diodes and routing again.
11. A round whose last detailed routing leaves a violation fails. It writes ``STAGE_failed.odb`` and
    no ``STAGE.odb``, as the electrical rounds do.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Use
   * - ``FLOW_ECO_MOVE_PATHS``
     - 0, then 500
     - worst setup paths searched for far buffers, in the first and second round
   * - ``FLOW_ECO_MOVE_DISTANCE``
     - 30 um
     - least distance from the gate at which a buffer is moved
   * - ``FLOW_ECO_SLEW_MARGIN``, ``FLOW_ECO_CAP_MARGIN``
     - 10%
     - slew and capacitance margins of electrical repair
   * - ``FLOW_ECO_SETUP_MARGIN``
     - 0.05 ns
     - setup repair margin, and the least setup slack of a round with nothing to repair
   * - ``FLOW_ECO_HOLD_MARGIN``
     - 0.05 ns
     - hold repair margin, and the least hold slack of a round with nothing to repair
   * - ``FLOW_MAX_UTILIZATION``
     - 70%
     - utilization that repair may reach
   * - ``FLOW_ECO_ANTENNA_ROUNDS``
     - 2
     - antenna rounds after routing
   * - ``FLOW_ROUTE_ITERATIONS``
     - 6
     - detailed routing iterations

Repair in a round reads the SPEF, which covers only the nets that existed at extraction. A buffer that
electrical repair inserts has no parasitics on the nets that it splits (``EST-0027 no estimated
parasitics. Using wire load models``), so it is timed as without wire until the next extraction, which
is that of the following round or of the final stage. Setup repair in the same round therefore times
the new buffers and the paths through them without their wires.

The two rounds of run r09 did the following (``11_eco.log``, ``12_eco.log``, ``11_eco_routed.rpt``,
``12_eco_routed.rpt`` and ``final.rpt`` of r09). The setup figures are at the slow corner and hold at
the fast corner.

.. list-table::
   :header-rows: 1

   * - Round
     - Found on the extracted layout
     - Changes
     - Changed nets
     - Diodes
   * - ``11_eco``
     - setup -0.022 ns (TNS -0.060 ns), hold +0.017 ns, 46 slew and capacitance misses
     - 25 buffers in 93 nets and 6 cells resized by electrical repair, 3 cells sized up and 2 pin swaps
       by setup repair (-0.121 to +0.056 ns on 11 endpoints), 5 hold buffers (+0.017 to +0.055 ns)
     - 85, of which 55 lost their wires
     - 14 in two rounds (7 nets, then 1)
   * - ``12_eco``
     - setup -0.596 ns (TNS -5.130 ns), hold +0.058 ns, 28 slew and capacitance misses
     - 3 buffers moved to their drivers, 2 buffers in 67 nets by electrical repair, 6 cells sized up
       and 1 pin swap by setup repair (-0.596 to +0.054 ns on 14 endpoints), no hold repair needed
     - 22, of which 20 lost their wires
     - none needed
   * - after (``final``)
     - setup +0.054 ns, hold +0.057 ns, ``acc_loop`` +0.868 ns
     -
     -
     -

The first round made setup worse, from -0.022 to -0.596 ns, because the 25 buffers that its electrical
repair inserted in the routed database got no parasitics (EST-0027) and were timed as without wire until
the second round's extraction. On that view its own setup repair had ended at +0.056 ns. The worst path
that the second round found, to ``u_timing_1.largest[0]``, passes one of them (``fanout24447``, an
``sg13g2_buf_1`` of 0.767 ns). The second round repaired that path by sizing, which keeps the extracted
wires, and the final stage's extraction confirmed +0.054 ns. The accumulator loop stayed at +0.868 to
+0.870 ns through both rounds. Detailed routing ended with no violation after both rounds, and the
antenna check found none after them. Setup repair could not buffer one driver in each round
(``RSZ-0075 makeBufferedNet failed``).

The same cause leaves slew and capacitance misses behind. The second round's electrical repair found
22 slew and 45 capacitance misses at its 10% margins and changed 67 nets, timed without the wires of
what it changed, and no repair reads those nets again after their reroute. Sign-off of r09 found 13
slew and 15 capacitance misses at the slow corner, none of them at a port (Gimpo-RAKE integration
notes, Open items).

Electrical rounds
-----------------

Stages ``13_eco`` and ``14_eco`` run ``flow/eco_electrical.tcl`` on the database of the stage before,
``12_eco`` and ``13_eco``; the final stage reads ``14_eco``. They exist because the timing rounds'
electrical repair (``repair_design``) judges a net by the extracted parasitics but sizes the repair on
its own estimate of the wire, which lies under the capacitance of the routed wire, coupling
included (read from the result of r09's rounds, runs/r10_closure.rst). Each electrical round takes
these steps:

1. The database is extracted in a session of its own (the extraction branch of ``flow/eco.tcl``), and
   the SPEF is scaled and read at both corners as in a timing round.
2. A round that finds no slew or capacitance miss at either corner writes the database on unchanged.
3. Every pin that misses its slew or capacitance limit at either corner is read from the timing
   report (a report line that the round cannot read stops it), and its net is mended. A buffer
   driving more than one load is sized up (``sg13g2_buf_1`` and ``sg13g2_buf_2`` to ``sg13g2_buf_4``,
   ``sg13g2_buf_4`` to ``sg13g2_buf_8``). Any other net gets a new ``sg13g2_buf_4``, named
   ``eco_<stage>_buf_<n>`` and driving the net's loads from a new net ``eco_<stage>_net_<n>``. For a
   net of one load it goes on the straight line from the driver to the load, at the point nearest the
   middle that lies on no macro and in no blockage; a weak driver (anything but a buffer of four
   drives or more) takes it in its own half of the line, so that it drives at most half the wire. For
   a net of several loads it goes next to the driver. A net driven by a port or a clock net stops the
   round.
4. Legalization, rerouting of the changed nets and the antenna rounds are those of a timing round,
   except that detailed routing may take up to 20 iterations. A round that ends with a routing
   violation fails.

The rounds do no timing repair. The nets that the first round of r10 mended had 0.4 ns of setup
slack or more at the slow corner on r09's layout (the least, 0.408 ns, through an ``sg13g2_a22oi_1``
with a 2.6 ns output slew), so a buffer there costs no setup; the next extraction shows the result.

The two rounds of run r10 (``13_eco.log``, ``14_eco.log``, ``14_eco_routed.rpt`` and ``final.rpt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Found on the extracted layout
     - Changes
     - Changed nets
   * - ``13_eco``
     - 28 slew and capacitance misses on 24 nets (the 13 slew and 15 capacitance misses that
       sign-off read on r09)
     - 22 buffers: 12 after the bank read multiplexers (``sg13g2_mux4_1``), 4 after ``sg13g2_a22oi_1``
       cells, 1 after a ``sg13g2_nor2_2``, 3 after hold delay cells and 2 on memory
       pin nets driven by buffers; 2 buffers sized up; 13 antenna diodes in one antenna round
     - 48, of which 26 lost their wires
   * - ``14_eco``
     - 7 misses on 5 nets, neighbours of the first round's nets that its rerouting pushed over their
       limits
     - 4 buffers, 1 buffer sized up
     - 10, of which 6 lost their wires
   * - after (``final``)
     - no slew or capacitance miss in the flow's timing; setup +0.054 ns, fast hold +0.065 ns,
       ``acc_loop`` +0.869 ns
     -
     -

A first attempt at the same rounds limited detailed routing to the routing stage's six iterations;
its second round stopped with nine shorts and spacing faults over the macro ``u_bank_0_1``, which
sign-off's LVS then found as a short between three nets. Given more iterations on that database, the
router reached none in its sixth optimization pass, hence the limit of 20 and the failing check.

Metal-only change
-----------------

After release, a change of function is made in the metal layers alone. Release 1.1 (STATUS[6] and the
revision in INFO, Gimpo-RAKE interface, Register map) is the first such change. It starts from release
1.0's final database, which ``make`` rebuilds from the files of the release commit 8412d79 in a folder
of its own (``build/release-1.0``) and compares with the digests of run r12 before anything uses it.
The RTL, bench and model of 1.1 are those of the current tree, so 1.0 is kept by its commit rather
than by a patch applied to a copy. The change has its own sign-off configuration, the project's, with
the same locked limits and a ``[frozen]`` table.

Spare cells
~~~~~~~~~~~

The layout of r09 holds 42 groups of spare cells, 336 cells in all, inserted by ``flow/spare.tcl``
before detailed placement at the points of a 10 by 7 grid over the core that keep 10 um from the
keep-out, the macro halos and the macros. Each group holds two ``sg13g2_inv_2``, two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one ``sg13g2_dfrbpq_1`` and one ``sg13g2_tielo``, named
``spare_<row>_<column>_<kind>_<n>`` (``spare_3_4_nand2_1``) with the tie cell
``spare_<row>_<column>_tielo``. The places of the groups are listed in the Gimpo-RAKE integration notes
(Spare cells).

The tie cell drives the group's tie net ``spare_<row>_<column>_tie``, which holds every gate input
and the flip-flop's ``D`` and ``RESET_B`` low. Every output is open. The flip-flop's clock pin is on a
net of the core clock tree (``clk``), so the flip-flop is held in reset with its clock running, and a
change that uses it reconnects only its data, its reset and its output. The spare flip-flops are not
scan flip-flops and are on no chain.

Every spare cell except the flip-flops, and every tie net, carries the do-not-touch mark, so that
repair and the ECO rounds leave them alone. The flip-flops are not marked, because the tree
stage has to move their clock pins onto its own nets and the pins of a marked cell cannot be
reconnected (``ODB-0369``). For the same reason a metal-only change must clear the mark on each cell
and tie net that it reconnects.

Making the change
~~~~~~~~~~~~~~~~~

1. The changed RTL is synthesized by the flow's synthesis stage, and that netlist is the one that
   equivalence compares against. No tool computes the functional patch, so the fan-in cones of the
   registers that change are read in the released netlist, and the patch is written by hand from
   nets that exist there. ``signoff``'s equiv check on the patched database is its proof.
2. Each new gate is mapped onto a spare near the logic that it joins, as an inverter, a two-input NAND
   or NOR gate or the reset flip-flop. A change that needs a cell that no spare within reach provides,
   a diode or a larger cell cannot be made in the metal layers. A late signal should pass as few
   spare gates and long wires as possible, and a gate put in series with it is better moved to an
   early input of the same function (see below).
3. The patch file ``eco/release-1.1/patch.txt`` lists each spare used with its function and nets, and
   each released input pin that moves to a new net. Stage ``15_metal_patch`` (``flow/metal_patch.tcl``)
   applies it. It checks that every spare is on its group's tie net before the change and off it
   afterwards, that every net has one driver and a load, clears the do-not-touch mark of the cells
   and tie nets that it reconnects, and writes the list of changed nets with the layers of their
   released wires. No cell is added, removed, moved or resized, and the fill stays.
4. Stage ``16_metal_route`` (``flow/metal_route.tcl``) routes the changed nets alone. It stops if a
   changed net has a released wire above Metal3, since rerouting it would change a held mask. A
   scratch session reads the patched DEF and turns every other signal net into a special net whose
   wires, vias and patches are fixed shapes of type core wiring, so that the router keeps them as
   they are. Global routing, antenna repair by jumpers only and 20 iterations of detailed routing
   then route the changed nets on Metal1 to Metal3. The new wires are encoded into the patched
   database, which keeps everything else, do-not-touch marks included. A check session fails the
   stage on a router or antenna violation, a changed net in more than one piece or with a shape above
   Via2, a design-rule fault around a changed net, or any other net whose DEF entry differs from the
   start. Metal1 must be open to the change, because a spare's output pin can lie under a held
   Metal2 wire.
5. The final stage starts from ``16_metal_route`` and runs as for the release: the netlists, DEF and
   database are written, the layout is extracted at both corners and the GDS is streamed again. The
   hand-off netlist without physical-only cells keeps the spares in use and leaves the others out.

Release 1.1
~~~~~~~~~~~

The patch uses 22 spares of five groups and moves four released pins, and 39 nets change (run r13,
``15_metal_patch.log``). Every one of those nets was routed on Metal1 to Metal3 in release 1.0.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Logic
   * - Handoff
     - group 1_5: two inverters, one NAND2, two NOR2; group 2_4: one NOR2
     - ``serving`` XNOR ``owner``, then NOR with ``_30899_``, the low-active select of ``serving`` for
       the ``owner`` register. ``owner`` is read once, through an inverter
   * - Activation completed register
     - group 1_4: two NOR2, the flip-flop
     - next state NOR(ACT_CTRL accepted, NOR(handoff, bit)), reset by the core reset buffer of the
       sequencer's ``serving`` register (``net15207``)
   * - Scan multiplexer
     - group 1_4: two NAND2, one inverter; group 2_4: one NAND2
     - NAND form. The register sits between ``u_timing_1.cqi_clear_kept[1]`` and ``[0]`` on chain 1,
       and its scan enable comes from two buffers of the enable with four loads each
   * - Local read enable
     - group 1_3: two inverters
     - read once from ``net15572``, which drives eight loads, and copied back for the B2 input of bit
       8's read gate ``_73310_``
   * - STATUS[6]
     - group 1_3: one NAND2, two NOR2; group 2_3: one inverter
     - the clear input C1 of bit 6's read gate ``_73452_`` gets the term STATUS read locally and the
       register set
   * - INFO[8]
     - group 2_3: two NAND2, one inverter
     - the clear input C1 of bit 8's read gate ``_73310_`` gets the term INFO read locally

The first patch put the INFO gates in series with the read data of bit 8, which arrives late and
crosses the block from the west. The read gate then drove a 200 um wire to the spares, and the flow's
timing read -0.972 ns at the slow corner. The read gate's output is the read data ANDed with the
inverse of its clear input, so forcing the bit through the clear input gives the same function from
early signals, and the late path keeps its released wires. STATUS[6] was moved the same way, since
its read data is also late (+0.04 ns in series). The register's next state was brought into one
group, because the accepted ACT_CTRL write arrives at 8.55 ns. The second patch then failed
sign-off's electrical check on fanout: three released nets that already drove eight loads (the
library's limit) had been given one or two more. Each such signal is now read once through a spare
inverter, or taken from another buffer of the same signal with fewer loads.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

The ``[frozen]`` table names the rebuilt release 1.0 database and keeps the ports, the base layers
(the same cells in the same places, fill included), the clock tree, the pins, the pin order and the
outline, and its layers list holds Via3 to TopMetal2, which the change must leave as they were. It
keeps the netlist too, every cell and connection, except the cells that the patch reconnects: the
22 spare cells in use and the three released cells whose input pin moves, each named in ``except``,
with the change request as the reason. The check refuses an ``except`` entry that matches no change,
and fails a reconnected cell that the list leaves out: with the spares alone listed, it failed on the
three released cells with their old and new connections (on run r13's files; runs/r14_release_1_1.rst). The ECO then passes the same checks as the block, timing at every corner and mode on its
own extraction, DRC and LVS included. ``make mask-diff`` compares every layer of the new stream with
release 1.0's, and ``make eco-paths`` gives the setup and hold slack through each changed net on both
layouts.

For chip integration a metal-only change keeps the outline, the pins and the abstract LEF as they
were. The chip receives a new GDS, netlists, Liberty models and SPEF, and repeats its own LVS, DRC and
timing with them. Its base-layer masks do not change.
