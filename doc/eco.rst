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
   when setup and hold slack at both corners are at least the round's margins, no pin misses its
   slew or capacitance limit and no clock gate or leaf lies outside the skew tolerance. Every round that changes anything routes its changed nets and its
   antenna diodes again, so a clean layout is not put through that.
4. The pins and places of every cell are recorded. The fill cells are taken out so that new and
   resized cells find room beside their old places, and incremental global routing starts with the
   layer settings of global routing.
5. The core clock's skew is corrected (``flow/eco_skew.tcl``). Each clock gate outside the
   accumulator file is measured by the mean arrival of the registers below it, and each leaf buffer
   by the mean arrival of the registers that it drives, both at the slow corner against the mean of
   every core register. A gate or leaf more than 0.25 ns late moves below a new ``sg13g2_buf_8`` tap.
   A gate or a leaf of the free tree may take a tap on any free tree net with fewer than eight loads,
   and a leaf inside a gated branch only on a net above it in that branch. The wire from a net's pin
   nearest the leaf is counted at 0.3 ps per micron. The net chosen is the one whose driver's
   arrival, plus that wire and 0.25 ns for the tap, comes nearest the leaf's target arrival, with the
   wire's delay added once more as a cost so that near nets win. The tap is placed beside that
   nearest pin, so that the net's other loads keep their wires. A leaf more than 0.25 ns early drives its
   registers through a chain of ``sg13g2_buf_4`` buffers at their centre, one for each 0.13 ns and at
   most two a round, since each buffer also delays those registers against their scan neighbours.
   The leaves of a gate that moves are judged by what is left once the gate has moved. The new nets
   have no parasitics until the next extraction, so each is given the platform's clock wire
   capacitance over its pins' half perimeter for the round's repair.
6. In the second round, on the 500 worst setup paths, a buffer that is the only load of a gate's
   output and lies more than 30 um from it is moved next to the gate, so that the long wire hangs on
   the buffer's drive.
7. Electrical repair with 10% slew and capacitance margins, then setup repair of every failing
   endpoint with a margin of 0.05 ns, then hold repair with a margin of 0.05 ns, all on the extracted
   parasitics and within 70% utilization.
8. Every cell that neither changed nor moved is locked, so that legalization moves only new, resized
   and moved cells.
9. Every net whose pins changed or whose cells moved or changed size loses its wires and is routed
   again by incremental global routing. Every other net keeps its wires.
10. The fill cells go back, supplies are connected, and detailed routing runs its six iterations.
11. Up to two antenna rounds follow, each taking the fill out for the diodes and routing again.
12. A round whose last detailed routing leaves a violation fails. It writes ``STAGE_failed.odb`` and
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
   * - ``FLOW_ECO_SKEW``
     - 1 in both rounds
     - skew correction on or off
   * - ``FLOW_ECO_SKEW_TOLERANCE``
     - 0.25 ns
     - distance from the mean register arrival beyond which a gate or leaf is corrected
   * - ``FLOW_ECO_SKEW_TAP_DELAY``, ``FLOW_ECO_SKEW_BUFFER_DELAY``, ``FLOW_ECO_SKEW_WIRE_DELAY``
     - 0.25 ns, 0.13 ns, 0.3 ps/um
     - delay counted for a new tap, for each buffer ahead of an early leaf, and for the wire from a
       chosen net to its tap's leaf, as measured on a trial round on r31's routed database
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

After release, a change of function is made in the metal layers alone, with spare cells, on the final
database of the release. The released design stays frozen in this checkout: its RTL, constraints,
flow scripts and ``flow/flow.mk`` are not edited, and ``make`` rebuilds its final database,
``build/flow/final.odb``, from them. The change is a patch on that database. Any change of RTL or
tests that goes with it is a second patch, which ``make`` applies to a copy of ``rtl/`` and ``tests/``
and never to the checkout. The change has its own sign-off configuration, with the locked limits, a
``[frozen]`` table naming the frozen database and its own goals.

A change is named by the folder that holds it, ``eco/NAME``, and every target of the change is given
``ECO=NAME``. Its stages, settings and checks are in ``flow/eco.mk``, which is no input of the frozen
design's stages, so work on the change never makes ``make`` rebuild the frozen design.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/NAME/patch.txt``
     - the netlist patch: the spare cells used, with their functions and nets, and the released input
       pins that move to new nets
   * - ``eco/NAME/rtl.patch``
     - optional: the change of ``rtl/`` and ``tests/`` as a unified diff for ``patch -p1``
   * - ``signoff/gimpo_rake_NAME.toml``
     - the sign-off configuration of the change
   * - ``build/eco/NAME/``
     - everything that the change builds, the copy of the sources in ``src/`` included

Spare cells
~~~~~~~~~~~

``flow/spare.tcl`` inserts a group of spare cells before detailed placement at each point of a 10 by
7 grid over the core that keeps 10 um from the keep-out, the macro halos and the macros. Each group
holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one ``sg13g2_dfrbpq_1``
and one ``sg13g2_tielo``, named ``spare_<row>_<column>_<kind>_<n>`` (``spare_3_4_nand2_1``) with the
tie cell ``spare_<row>_<column>_tielo``. The placement log gives the count (``spare cells: 42 groups,
336 cells`` in release 1.0), and the places of the groups are listed in the Gimpo-RAKE integration
notes (Spare cells). Every spare of the frozen layout is unused, since the flow inserts them afresh.

The tie cell drives the group's tie net ``spare_<row>_<column>_tie``, which holds every gate input
and the flip-flop's ``D`` and ``RESET_B`` low. Every output is open. The flip-flop's clock pin is on a
net of the core clock tree (``clk``), so the flip-flop is held in reset with its clock running, and a
change that uses it reconnects only its data, its reset and its output. The spare flip-flops are not
scan flip-flops and are on no chain.

Every spare cell except the flip-flops, and every tie net, carries the do-not-touch mark, so that
repair and the ECO rounds leave them alone. The flip-flops are not marked, because the tree stage has
to move their clock pins onto its own nets and the pins of a marked cell cannot be reconnected
(``ODB-0369``). The patch stage clears the mark on each cell and tie net that it reconnects.

Netlist patch
~~~~~~~~~~~~~

``eco/NAME/patch.txt`` has one entry a line, and ``#`` starts a comment::

   gate <spare cell> <function> <pin>=<net> ...
   move <released cell> <input pin> <net>

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Pins
   * - ``INV``
     - ``spare_*_inv_*``
     - ``A``, ``Y``
   * - ``NAND2``
     - ``spare_*_nand2_*``
     - ``A``, ``B``, ``Y``
   * - ``NOR2``
     - ``spare_*_nor2_*``
     - ``A``, ``B``, ``Y``
   * - ``DFFR``
     - ``spare_*_dfrbpq_*``
     - ``D``, ``RESET_B``, ``Q``

Names are those of the frozen database, which ``build/flow/final.v`` and ``build/flow/final.def``
list, with brackets escaped as the database writes them (``u_timing_1.cqi_clear_kept\[1\]``). A net
that the change adds starts with ``eco_`` and is created on its first use. Stage ``15_metal_patch``
(``flow/metal_patch.tcl``) applies the patch and stops on the first of these faults:

* a cell that is not a spare of the frozen database, a function that is not the spare's, or a spare
  used twice
* a spare input that is not on its group's tie net before the change, or is left on it afterwards
* a spare output that already drives a net
* a moved pin that is not an input of a released cell
* a changed net without exactly one driver and at least one load

No cell is added, removed, moved or resized, and the fill stays. The stage writes
``15_metal_patch.nets``, the changed nets, and its log gives each with the layers of its released
wires. Every change starts from the frozen database, so a change that builds on an earlier one
repeats that one's entries.

The changed RTL is written first, and its synthesis is the netlist that equivalence compares
against. No tool computes the functional patch, so the fan-in cones of the registers that change
are read in the frozen netlist, and the patch is written by hand from nets that exist there. Each new
gate goes on a spare near the logic that it joins. A late signal should pass as few spare gates and
long wires as possible, and a function is better built from early inputs. Release 1.1 forces a read
bit high through the clear input of its read gate, whose output is the read data ANDed with the
inverse of that input. Its first patch had put the gates in series with the late read data instead,
and the flow's timing read -0.972 ns at the slow corner. A released net that already drives
eight loads, the library's fanout limit, is read once through a spare inverter or taken from another
buffer of the same signal.

RTL and test patch
~~~~~~~~~~~~~~~~~~

``eco/NAME/rtl.patch`` is a unified diff with paths from the checkout's root, such as
``a/rtl/reg_file.sv`` and ``b/rtl/reg_file.sv`` (``diff -u`` of two trees, or ``git diff`` of the
change made in a scratch clone). ``make eco-source ECO=NAME`` copies ``rtl/`` and ``tests/`` to
``build/eco/NAME/src`` and applies the diff there with ``patch -p1 --batch --forward``. The step fails
on a hunk that does not apply and on a diff that names a file outside ``rtl/`` and ``tests/``, and it
runs again when the diff or any file of ``rtl/`` and ``tests/`` changes. The change keeps the file
list of ``design.json``. ``build/eco/NAME/design.json`` is ``design.json`` with its RTL files taken
from the copy, and it is the design file of the change's sign-off. The flow's synthesis of the copy
writes ``build/eco/NAME/synth.v``. A change without ``rtl.patch`` synthesizes an unchanged copy, which
suits a repair that keeps the function.

The testbench opens its cases as ``tests/cases/`` under the working folder, and sign-off runs it from
the project's root. The bench of a change therefore reads the checkout's cases, and a changed case in
the copy does not reach it.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes (in ``build/eco/NAME`` unless named in full)
   * - frozen design
     - the flow, ``make final`` in a make of its own
     - this checkout's sources and scripts
     - ``build/flow/final.odb``, ``final.gds`` and the rest of the frozen build
   * - ``eco-source``
     - ``patch``
     - ``rtl/``, ``tests/``, ``eco/NAME/rtl.patch``
     - ``src/``, ``design.json``
   * - ``synth``
     - ``flow/synth.tcl``
     - the copy's RTL
     - ``synth.v``
   * - ``15_metal_patch``
     - ``flow/metal_patch.tcl``
     - ``build/flow/final.odb``, ``eco/NAME/patch.txt``
     - ``15_metal_patch.odb``, ``15_metal_patch.nets``
   * - ``16_metal_route``
     - ``flow/metal_route.tcl``, ``flow/metal_splice.py``
     - ``15_metal_patch.odb``
     - ``16_metal_route.odb``, ``16_metal_route.def``
   * - ``final``
     - ``flow/final.tcl``, ``flow/stream.py``
     - ``16_metal_route.odb``
     - ``final.odb``, ``final.def``, ``final.v``, SPEF, ``final.gds``, ``final.rpt``
   * - views
     - the view scripts of the flow
     - ``final.odb``
     - ``views/``

Stage ``16_metal_route`` routes the changed nets alone. It stops if a changed net has a released wire
above Metal3, since rerouting it would change a held mask. A scratch session reads the patched DEF
and turns every other signal net into a special net whose wires, vias and patches are fixed shapes
of type core wiring, so that the router keeps them as they are. Global routing, antenna repair by
jumpers only and 20 iterations of detailed routing then route the changed nets on Metal1 to Metal3.
The new wires are encoded into the patched database, which keeps everything else, do-not-touch marks
included. A check session fails the stage on a router or antenna violation, a changed net in more
than one piece or with a shape above Via2, a design-rule fault around a changed net, or any other net
whose DEF entry differs from the start. Metal1 must be open to the change, because a spare's output
pin can lie under a held Metal2 wire.

The final stage then runs as for the release. The hand-off netlist without physical-only cells keeps
the spares in use and leaves the others out.

The frozen build is rebuilt by a make of its own before the patch stage, and is left as it is when
its stamps are unchanged. Its flow repeats byte for byte at the thread count of the release run, so
the change is built with that ``THREADS`` (8 for releases 1.0 and 1.1). With ``ECO_FROZEN_DIGESTS``
naming the release run's digest file in ``runs/`` (the form of ``runs/r12_digests.txt``), the patch
stage first checks the frozen databases, netlists and final report against it.

Targets and settings
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-source ECO=NAME``
     - the copy of ``rtl/`` and ``tests/`` with ``rtl.patch`` applied, and the change's design file
   * - ``make eco-synth ECO=NAME``
     - synthesis of the copy, for the equivalence and size checks
   * - ``make eco-final ECO=NAME``
     - the frozen database when it is out of date, then ``15_metal_patch``, ``16_metal_route`` and the
       final stage
   * - ``make eco-views ECO=NAME``
     - the hand-off views of the change in ``build/eco/NAME/views``
   * - ``make eco-signoff ECO=NAME``
     - synthesis, final database and views of the change, then the project's own checks on it and
       ``signoff run signoff/gimpo_rake_NAME.toml`` side by side, as ``make signoff`` does for the
       design
   * - ``make mask-diff ECO=NAME``
     - every layer of the change's stream compared with the frozen one's (``mask_diff.txt``), with a
       picture of the changed shapes (``layout_change.png``)
   * - ``make eco-paths ECO=NAME``
     - setup and hold slack at both corners through each changed net, on the frozen layout and on the
       change's (``eco_paths/frozen.txt``, ``eco_paths/NAME.txt``)
   * - ``make signoff``
     - the design's sign-off, then ``eco-signoff`` of every change that has a configuration
       ``signoff/gimpo_rake_NAME.toml``

The targets of the flow and of the own checks take ``ECO=NAME`` as well (``make check-final
ECO=NAME``) and then work in the change's folder. Without ``ECO`` the targets above, but for ``make
signoff``, stop with a message.

.. list-table::
   :header-rows: 1

   * - Variable
     - Value
     - Use
   * - ``ECO``
     - empty
     - name of the change; sets the build folder ``build/eco/NAME``, the copy's RTL for synthesis,
       the sign-off configuration and the final stage's start (``16_metal_route``)
   * - ``FLOW_FROZEN``
     - ``build/flow``
     - build folder of the frozen design, the start of every change
   * - ``ECO_FROZEN_DIGESTS``
     - empty
     - digest file of the release run that the frozen build must match
   * - ``ECO_MASK_BOX``
     - empty
     - window of the ``mask-diff`` picture, two corners in um (release 1.1's was ``740 300 1260
       570``), or the whole die when empty
   * - ``FLOW_METAL_BOTTOM_LAYER``, ``FLOW_METAL_TOP_LAYER``
     - Metal1, Metal3
     - layers of the changed nets
   * - ``FLOW_METAL_ROUTE_ITERATIONS``
     - 20
     - detailed routing iterations of ``16_metal_route``
   * - ``FLOW_METAL_THREADS``
     - 8
     - threads of ``16_metal_route`` whatever ``THREADS`` is, so that its routing repeats

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/gimpo_rake_NAME.toml`` includes the same locked limits and feed points as
``signoff/gimpo_rake.toml`` and repeats its modes, ``[[inserted]]``, crossings and ``[power]``. It
differs in the design file, the files, the ``[frozen]`` table and the goals::

   include = ["signoff/gimpo_rake.limits.toml", "signoff/feed_points.toml"]
   design = "build/eco/NAME/design.json"
   patience = 4

   [files]
   synth = "build/eco/NAME/synth.v"
   odb = "build/eco/NAME/final.odb"
   gds = "build/eco/NAME/final.gds"

   [frozen]
   start = "build/flow/final.odb"
   keep = ["ports", "netlist", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
   layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
   except = ["spare_1_4_nor2_0", "spare_1_4_dfrbpq_0", "_73310_"]
   reason = "the change request, and the spares and moved pins that make it"

``keep`` holds the ports, the base layers (the same cells in the same places, fill included), the
clock tree, the pins, the pin order and the outline as in the frozen database. It holds the netlist
too, every cell and connection, except the cells named in ``except``, which must be exactly those
that the patch reconnects: every spare on a ``gate`` line and every released cell on a ``move``
line. The check refuses an entry that matches no change and fails a reconnected cell that the list
leaves out. ``layers`` holds Via3 and every layer above it. The reason cites the change request.

The configuration's own goals replace the design's where the change moves a figure, and the design's
other goals are repeated. A miss of the change stands in the pending list under the key
``gimpo_rake_NAME``.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

The change passes the same checks as the design, on its own files: the bench, gate simulation,
equivalence with the synthesis of the copy, timing at every corner and mode on its own extraction,
DRC and LVS, and ``frozen`` against the frozen database. Its own checks run on its layout and netlist,
and ``check-meeting`` on the copy's RTL. ``check-abstract`` holds its abstract and pin order to the
files in ``runs/``. ``make mask-diff`` must find differences on Metal1, Via1, Metal2, Via2 and Metal3
alone, and ``make eco-paths`` gives the slack that the change costs on each net it touches.

For chip integration a metal-only change keeps the outline, the pins and the abstract LEF as they
were. The chip receives a new GDS, netlists, Liberty models and SPEF, and repeats its own LVS, DRC and
timing with them. Its base-layer masks do not change.

What a metal-only change cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Change a net whose released wiring reaches Metal4 or above. Such nets are held with the layers
  above Metal3, so the patch must tap the signal from another net of the same driver, or from a buffer
  of it, that lies on Metal1 to Metal3 (8.7% of release 1.1's nets reach higher).
* Use a cell that no spare within reach provides: a larger drive, a complex gate, a diode or a scan
  flip-flop. A new register is a spare ``sg13g2_dfrbpq_1`` and joins a scan chain only through a
  multiplexer of spare gates.
* Repair an antenna with a diode. Antenna repair is by jumpers on Metal1 to Metal3 only.
* Move, resize or add a cell, or change the clock tree.
* Add an RTL file, since the change keeps the file list of ``design.json``.

Release 1.1
~~~~~~~~~~~

Release 1.1 (STATUS[6], activation completed, and the revision in INFO[11:8], Gimpo-RAKE interface,
Register map) was made in another form. Its change request asked for the change in the current RTL,
so ``rtl/`` itself was changed and the main sign-off configuration carried the ``[frozen]`` table.
Release 1.0 was rebuilt from the files of its commit 8412d79 by ``git archive`` in a folder of its own
and compared with run r12's digests, and the patch ``eco/release-1.1/patch.txt`` was applied to it by
stages ``15_metal_patch`` and ``16_metal_route`` in the design's own build folder. The patch uses 22
spares of five groups, moves four pins of three released cells, and changes 39 nets, all routed on
Metal1 to Metal3 in release 1.0 (runs/r13_release_1_1.rst, runs/r14_release_1_1.rst).

The patch file stays in ``eco/release-1.1`` as the record of the change. The release is reproduced
by checking out commit f6b5cd9, whose ``flow/flow.mk`` still holds those rules, and running ``make
signoff`` there with an empty build folder and the repository's history at hand.
