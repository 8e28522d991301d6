Gimpo-RAKE integration notes
============================

Gimpo-RAKE is delivered as one flat hard macro on IHP SG13G2, a rectangle of 2,247.84 x 1,498.56 um
with the chip's PLL keep-out in its north-west corner. It holds seven of the kit's SRAM macros and two
clock domains, the core at 138.24 MHz or 153.6 MHz (``clk``, two speed grades of one layout; see
`Release 1.3`_) and the register ring at 19.2 MHz (``ring_clk``). It
routes on Metal2 to TopMetal1 and leaves TopMetal2 to the chip. What the block computes is defined in
the Gimpo-RAKE specification, and its ports and registers in the Gimpo-RAKE interface description.

Figures are from run r09 unless another run is named. Run r10 is r09's layout with the two
electrical rounds of the ECO on top (26 buffers added and 3 sized up, their nets rerouted); its
whole sign-off run is given under `What sign-off checked`_, and where it re-measured a figure of r09
the r10 figure is named. "Sign-off" figures come from ``signoff run`` on the final files, "flow"
figures from the flow's own reports (``final.rpt``, ``final.clock.rpt``, ``final.branches.rpt``), and
"final database" figures were read from ``final.odb``. The open rows of the pending list are under
`Open items`_. The files of the current release, 1.5, are those of run r33 (`Release 1.5`_); release
1.0's files are those of run r12, ``make signoff`` from an empty build folder at commit 430ab46. Run r11, the same command, rebuilt r10's final database, DEF, netlist and views
byte for byte, and r12 gave the same sign-off figures, worst paths and layout picture, so the
figures of r10 given here hold for the release.

Outline
-------

Coordinates are in um from the south-west corner of the block in orientation R0.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - (0, 0) to (2,247.84, 1,498.56)
   * - Core
     - (10.08, 11.34) to (2,237.76, 1,485.54)
   * - PLL keep-out
     - (0, 1,123.92) to (449.57, 1,498.56), 449.57 x 374.64
   * - Signal and clock routing
     - Metal2 to TopMetal1
   * - Supply
     - Metal1 rails, Metal5 straps over the macros, TopMetal1 straps that are the supply pins
   * - TopMetal2
     - not used by the block
   * - Macros
     - five RM_IHPSG13_1P_256x64_c2_bm_bist, two RM_IHPSG13_1P_256x32_c2_bm_bist
   * - Standard cells
     - 62,569 placed (the 336 spare cells among them), 1,327,208 um2, and 107,675 fill cells (flow,
       final stage, r09)
   * - Utilization
     - 57.6% of the core with the macros (sign-off), 60.5% of the core less the keep-out (flow)

PLL keep-out
~~~~~~~~~~~~

The keep-out is a fifth of the die's width by a quarter of its height, measured from the north-west die
corner. The block has no cell, row, pin, supply strap or signal wire inside it, which the outline check
confirms on the final database of r09 (``check-outline``). In the GDS of
r09 the only shape inside the keep-out is the block's boundary marker (prBoundary), which covers the
whole rectangle. The rows beside the keep-out start three sites east of its edge, so the n-wells of
their first cells stay outside it (in r08 they reached 0.05 um into it).

The chip places its PLL as a macro of its own inside this corner, so the PLL lies within the block's
bounding box. The abstract LEF leaves the keep-out free on every layer, Metal1 to TopMetal2, with no
obstruction and no pin, so that the chip's placement and routing see the corner as chip area. A check
that compares macro bounding boxes will report the PLL as overlapping the block. That overlap is
intended, and the LEF's obstructions decide it. The PLL's own shapes must keep the kit's spacings to
the keep-out's edges, where the block's cells and wells begin.

The PLL output reaches ``clk`` on the north edge at x = 546.72, 97 um east of the keep-out. The
block is obstructed between the keep-out and the pin, so the chip routes the clock outside the block
and enters the pin from the north.

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge, on Metal2 on the north and south edges
and on Metal3 on the east and west edges. Positions are the pin centres along the edge (x on the north
and south edges, y on the east and west edges) in the final database of r09, and they are the same as
in r08. The pin order file gives the exact order, and a later run may move pins within the spans of the
Gimpo-RAKE specification (Floorplan).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``clk``, ``rst_n``
     - north
     - Metal2
     - 546.72, 549.12
   * - ``smp_valid``, ``smp_ready``, ``smp_i[7:0]``, ``smp_q[7:0]``
     - west
     - Metal3
     - 213.78 to 249.48
   * - ``sym_valid``, ``sym_i[7:0]``, ``sym_q[7:0]``, ``sym_cell``, ``sym_chan``, ``sym_code[2:0]``,
       ``sym_index[8:0]``
     - east
     - Metal3
     - 717.78 to 780.78
   * - ``ring_clk``, ``ring_rst_n``, ``ring_out_frame``, ``ring_out_data[15:0]``, ``ring_in_frame``,
       ``ring_in_data[15:0]``
     - south
     - Metal2
     - 942.72 to 1,026.72
   * - ``scan_in[8:0]``, ``scan_en``, ``scan_out[8:0]``, ``test_mode``
     - south
     - Metal2
     - 1,029.12 to 1,134.72
   * - ``cqi_*``, ``tpc_*``, ``harq_*``
     - south
     - Metal2
     - 1,221.12 to 1,276.32
   * - ``VDD``, ``VSS``
     - TopMetal1 straps
     - TopMetal1
     - see `Power`_

Every data and handshake input goes first into a register, and every output comes from a register
through an output buffer. Sign-off assumed each input driven by an ``sg13g2_buf_4`` and each output
loaded with 10 fF. The abstract LEF gives each signal pin the gate area (``ANTENNAGATEAREA``) and the
diffusion area (``ANTENNADIFFAREA``) of the block's cells on its net, so that the chip's router can
check the antenna ratio of the wire it brings to the pin.

Clocks
------

``clk`` enters on the north edge beside the keep-out and drives a trunk of six ``sg13g2_buf_16`` buffers
along the north core edge and down a TopMetal1 run to the centre of the register loads, where the tree
begins. The seven macros have a branch of their own from the trunk. The accumulator file's registers
have a branch of their own too, hung from the tree at the net where their mean arrival meets that of the
other registers. ``ring_clk`` enters on the south edge (x = 942.72) and drives its own tree of the ring
node's 90 registers. The macros' branch leads the mean register arrival by 0.885 to 0.944 ns at the slow
corner and by 0.352 to 0.371 ns at the fast corner (flow), which the SRAM input hold times need.

The arrival at each register is taken midway between its early and late arrival, as sign-off measures
it on the extracted layout. The table gives the range over the flip-flops of each clock, the 42 spare
flip-flops included and the macros and clock gates left out.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``clk``
     - slow (1.08 V, 125 C)
     - 11,085
     - 2.408
     - 2.683
     - 2.959
     - 0.550
   * - ``clk``
     - typical (1.20 V, 25 C)
     - 11,085
     - 1.530
     - 1.724
     - 1.951
     - 0.422
   * - ``clk``
     - fast (1.32 V, -40 C)
     - 11,085
     - 1.046
     - 1.202
     - 1.395
     - 0.349
   * - ``ring_clk``
     - slow
     - 90
     - 0.435
     - 0.441
     - 0.448
     - 0.013
   * - ``ring_clk``
     - typical
     - 90
     - 0.277
     - 0.283
     - 0.289
     - 0.011
   * - ``ring_clk``
     - fast
     - 90
     - 0.189
     - 0.196
     - 0.201
     - 0.012

These are sign-off figures, the same in both modes. The registers behind the ports lie within
0.070 ns of the mean at the slow corner for ``clk`` and within 0.007 ns for ``ring_clk`` (sign-off,
limits 0.5 and 1.56 ns). The worst clock slew at a register is 81 ps at the typical corner (sign-off,
limit 150 ps).

The flow's own report takes the late arrival with derates at the slow corner and the early one at the
fast corner. It gives the branches as follows (flow, final stage).

.. list-table::
   :header-rows: 1

   * - Branch
     - Corner
     - Clock pins
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - Accumulator file
     - slow
     - 1,408
     - 2.823
     - 2.863
     - 2.933
     - 0.110
   * - Macros
     - slow
     - 7
     - 1.874
     - 1.919
     - 1.932
     - 0.058
   * - Other registers
     - slow
     - 9,677
     - 2.529
     - 2.811
     - 3.107
     - 0.578
   * - ``ring_clk``
     - slow
     - 90
     - 0.457
     - 0.463
     - 0.471
     - 0.014
   * - Accumulator file
     - fast
     - 1,408
     - 1.138
     - 1.150
     - 1.175
     - 0.037
   * - Macros
     - fast
     - 7
     - 0.771
     - 0.782
     - 0.790
     - 0.019
   * - Other registers
     - fast
     - 9,677
     - 0.994
     - 1.140
     - 1.325
     - 0.332
   * - ``ring_clk``
     - fast
     - 90
     - 0.179
     - 0.186
     - 0.191
     - 0.011

The trunk ends at 0.802 ns at the slow corner and 0.325 ns at the fast corner. Over all 11,085
registers of ``clk`` the flow reads a mean of 2.817 ns (2.529 to 3.107 ns) at the slow corner and
1.142 ns (0.994 to 1.325 ns) at the fast corner.

For balancing, the chip counts the ``clk`` pin as a sink whose registers lie the mean arrival behind
it, 2.68 ns at the slow corner, 1.72 ns at the typical and 1.20 ns at the fast. The Liberty models are
written with the built tree, so their arcs count from the pin and include this latency.

``ring_clk`` is asynchronous to ``clk``. Every crossing passes the ring node's four-phase handshake
and two-stage synchronizers, is bounded inside the block to one core period (7.234 ns) with no hold
requirement, and was signed off there. The chip must declare the two clocks asynchronous and must not
balance one against the other. ``ring_clk`` must be the clock of the neighbouring ring nodes, since the
ring ports are timed against it.

In scan shift the tester drives both clock ports at 25 MHz (40 ns). The trees are the same as in the
functional mode.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage
synchronizer in its own domain, so the release takes effect at the second rising edge of the domain's
clock after the port rises. Inside the block the path from each reset pin to its synchronizer is
bounded to 7.234 ns with no hold requirement, so the chip's resets need no relation to either clock.
In ``test_mode`` the synchronizers are bypassed and both resets act straight from their pins.

A reset of one domain alone is seen at the ports as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports of its own domain
     - Ports of the other domain
   * - ``rst_n`` alone
     - ``smp_ready`` is low during the reset and the 256-cycle sweep after its release, so no sample is
       accepted. ``sym_valid``, ``cqi_valid``, ``tpc_valid`` and ``harq_valid`` are low and the
       stream fields are 0 until each stream's first record. Records still in the pipeline are lost and
       the configuration returns to its reset values.
     - The ring keeps running and every flit is forwarded. A request addressed to the block is answered
       in place with an error response from the fall of ``rst_n`` until the core's synchronized release
       has passed two ``ring_clk`` flip-flops. A header that meets the fall inside the setup and
       hold window of the ring node's flip-flops can leave that header malformed. A request taken
       earlier whose response is still to come is answered with an error, and the reset leaves no
       effect of it, however short the reset.
   * - ``ring_rst_n`` alone
     - ``ring_out_frame`` and ``ring_out_data`` are held at 0 until the synchronized release, so the
       ring is broken at the block and flits that arrive meanwhile are lost. No request is taken.
     - The core keeps running with its configuration, and its outputs are unaffected. A request that
       the core has already seen is completed, and its response is lost.

Port budgets
------------

Every budget counts from the clock edge as it arrives at the block's registers, taken as the
register nearest the mean arrival of its clock (``-reference_pin`` in the constraints), and not from
the clock pin. When the chip's registers and the block's are clocked together, the chip has an input's
budget from the edge at its launching register to the pin, and an output's budget from the pin to the
next edge at its capturing register. Minimum delays are 0 for every budgeted port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional budget (ns)
     - Shift budget (ns)
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - ``clk``
     - 3.3 input
     - 10 input
     - +2.230
     - +0.206
   * - ``smp_ready``
     - ``clk``
     - 3.3 output
     - 10 output
     - +2.723
     - +0.262
   * - ``sym_*``
     - ``clk``
     - 3.6 output
     - 10 output
     - +2.182
     - +0.129
   * - ``cqi_*``
     - ``clk``
     - 3.9 output
     - 10 output
     - +1.852
     - +0.203
   * - ``tpc_*``
     - ``clk``
     - 3.9 output
     - 10 output
     - +1.220
     - +0.175
   * - ``harq_*``
     - ``clk``
     - 3.9 output
     - 10 output
     - +2.026
     - +0.177
   * - ``ring_in_frame``, ``ring_in_data``
     - ``ring_clk``
     - 20 input
     - 10 input
     - +28.053
     - +0.104
   * - ``ring_out_frame``, ``ring_out_data``
     - ``ring_clk``
     - 20 output
     - 10 output
     - +31.248
     - +0.137
   * - ``rst_n``, ``ring_rst_n``
     - none in the functional mode
     - at most 7.234 from the pin to the synchronizer
     - 10 input
     - +6.514, +6.746
     -
   * - ``scan_in``, ``scan_out``
     - none in the functional mode
     - at most 7.234 from or to the pin
     - 10 input, 10 output
     - +5.649, +5.536
     -
   * - ``test_mode``, ``scan_en``
     -
     - held at 0
     - held at 1
     -
     -

Slacks are sign-off figures of r09 in the functional mode, the worst path of each group of ports in
the sign-off timing run's path data. In the shift mode the ring-domain ports (``ring_rst_n``,
``ring_in_*``, ``ring_out_*``, ``scan_in[8]``, ``scan_out[8]``) are timed on ``ring_clk`` and every
other port on ``clk``, and the worst port slacks are +23.698 ns for setup at the slow corner
(``rst_n``) and +0.078 ns for hold at the fast corner (``rst_n``). In the functional mode the chip must
hold ``test_mode`` and ``scan_en`` low.

Register ring
-------------

The block is one node of the chip's daisy-chained register ring, at node address 0x01 (``NODE_ID``,
fixed in the layout), so no other node of the ring can use that address. A frame is three 16-bit flits
(header, register address, data word), one flit per ``ring_clk`` cycle, with ``ring_in_frame`` marking
the header. The header carries the kind in bits 15:14, the node in 13:8, the status of a response in
7:4 and the master's tag in 3:0.

The block forwards every flit through one register stage, so it adds one ``ring_clk`` cycle to the
ring's latency. A request for the block leaves it as an empty slot, and its response takes the next
empty slot that passes. A frame for the block that arrives while a request is pending is answered in
place with a busy response, which the master retries, and one that arrives while the core is in reset
with an error response, also while a request is pending. Frames of other nodes, responses and empty
slots pass unchanged. The register map, the response codes and the state load are given in the
Gimpo-RAKE interface description.

Scan
----

Every flip-flop of the design is a scan flip-flop, and the chains are stitched in placement order.
The 42 spare flip-flops (see `Spare cells`_) are not scan flip-flops and are on no chain. Eight chains
serve the core domain and one the ring domain, so no chain mixes the clocks and there is no lock-up
latch. No chain inverts, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flip-flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 1,376
   * - 1 to 7
     - ``scan_in[1]`` to ``scan_in[7]``
     - ``scan_out[1]`` to ``scan_out[7]``
     - ``clk``
     - 1,381 each
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``ring_clk``
     - 90

The lengths were traced in the final database of r09, from each ``scan_in[k]`` through the scan input
(``SCD``) of each flip-flop, 11,133 flip-flops in all, which is also the register count that sign-off's
equivalence check compared. The order of each chain is read from the netlist in the same way and can
change with any new placement.

For shift, ``test_mode`` and ``scan_en`` are both held high and ``rst_n`` and ``ring_rst_n`` are held
high. ``test_mode`` bypasses the reset synchronizers and holds every memory disabled, so shifting never
writes a macro, and ``scan_en`` selects the scan input of every flip-flop and opens every clock gate.
Data are shifted on the rising edge at 25 MHz, and a full load of the longest chain takes 1,381 cycles.
``check-scan`` shifted a pseudo-random pattern through all nine chains of the final netlist of r09 in
Icarus (11,133 flip-flops, 2,826 cycles). Capture (``test_mode`` high, ``scan_en`` low) is not
a signed-off mode, and no pattern set has been generated.

Power
-----

The block's supply pins are its TopMetal1 straps. They run vertically, 2.2 um wide, at a pitch of
75.6 um for each net, with VDD and VSS alternating 37.8 um apart. Each strap is one pin shape over its
whole length. The straps west of the keep-out's east edge stop at y = 1,122.28, just below the
keep-out, and the others run the full height of the die.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre of the westmost (x, um)
     - Centre of the eastmost (x, um)
     - Short straps under the keep-out
   * - VDD
     - 29
     - 61.48
     - 2,178.28
     - 6
   * - VSS
     - 30
     - 23.68
     - 2,216.08
     - 6

These are final-database figures of r09. The block assumed that the chip crosses it with horizontal
TopMetal2 straps, one VDD and one VSS strap in every 150 um of height, VDD at y = 37.5 + 150 *k* and
VSS at y = 112.5 + 150 *k* (*k* = 0 to 9), each joined by TopVia2 to every TopMetal1 strap that it
crosses. Those crossings, 278 for VDD and 282 for VSS, are the feed points of the block's static
IR-drop analysis. A chip grid with a larger pitch or another offset was not analysed.

The limit of 3% of the supply per rail is shared between the chip's grid and the block. The block used
the following part of it, with ideal supplies at the feed points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Share of the 3%
     - Left to the chip's grid, up to the feed points
   * - VDD
     - 2.81 mV
     - 0.23%
     - 2.77% (33.2 mV at 1.20 V)
   * - VSS
     - 2.63 mV
     - 0.22%
     - 2.78% (33.4 mV at 1.20 V)

The drop is the sign-off figure of r09 at the typical corner, at the power of the workload run on the
final netlist with extracted parasitics. That power is 103.2 mW, of which 53.1 mW is in the clock
network and 2.6 mW in the macros, so each rail carries about 86 mA (r08: 91.2 mW, 2.62 and 2.54 mV). The
worst drop of both rails lies near (2,000, 950) um. Drop at the slow corner, dynamic drop and current
density were not analysed.

Fill and density
----------------

Every free site of the rows holds a filler cell (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap
cells, 107,675 in r09). The block has no other fill. Its GDS has no Activ, GatPoly or metal fill
shapes, and its DRC ran without the density rules. The chip's fill and density check must cover the
block's area on every layer, the keep-out and TopMetal2 included, on the merged layout with the
memories' layout in place.

The block's global densities before fill, measured on the GDS of r09 with the memories in place, are
given below against the kit's global limits. Over the block's area, Activ and every metal layer from
Metal1 to TopMetal2 are below the kit's minimum, and GatPoly is above its own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density over the die
     - Density outside the keep-out
     - Kit's global range
   * - Activ
     - 31.4%
     - 33.1%
     - 35 to 55% (AFil.g, AFil.g1)
   * - GatPoly
     - 19.6%
     - 20.7%
     - at least 15% (GFil.g)
   * - Metal1
     - 26.5%
     - 27.9%
     - 35 to 60% (M1.j, M1.k)
   * - Metal2
     - 15.2%
     - 16.0%
     - 35 to 60%
   * - Metal3
     - 19.2%
     - 20.2%
     - 35 to 60%
   * - Metal4
     - 10.4%
     - 11.0%
     - 35 to 60%
   * - Metal5
     - 7.9%
     - 8.3%
     - 35 to 60%
   * - TopMetal1
     - 7.0%
     - 7.4%
     - 25 to 70% (TM1.c, TM1.d)
   * - TopMetal2
     - none
     - none
     - 25 to 70% (TM2.c, TM2.d)

Spare cells
-----------

The block holds 42 groups of spare cells, 336 cells in all, for a later change of function in the
metal layers alone. Each group has the same eight cells, named ``spare_<row>_<column>_<kind>_<n>`` after
the group's point in the grid.

.. list-table::
   :header-rows: 1

   * - Cell
     - Names in a group
     - Per group
     - In the block
   * - ``sg13g2_inv_2``
     - ``spare_<row>_<column>_inv_0``, ``_inv_1``
     - 2
     - 84
   * - ``sg13g2_nand2_2``
     - ``spare_<row>_<column>_nand2_0``, ``_nand2_1``
     - 2
     - 84
   * - ``sg13g2_nor2_2``
     - ``spare_<row>_<column>_nor2_0``, ``_nor2_1``
     - 2
     - 84
   * - ``sg13g2_dfrbpq_1``
     - ``spare_<row>_<column>_dfrbpq_0``
     - 1
     - 42
   * - ``sg13g2_tielo``
     - ``spare_<row>_<column>_tielo``
     - 1
     - 42

The groups were placed on a grid of 10 columns by 7 rows over the core, at a pitch of 222.77 um by
210.60 um, before detailed placement. The 28 points where a group with a 10 um margin would reach the
keep-out, a macro halo or a macro have no group. Detailed placement then legalized the cells, and every
cell of a group lies within 32 um of its tie cell. The table gives the place of each group's tie cell
(lower-left corner) in the final database of r09, in column order within each grid row.

.. list-table::
   :header-rows: 1

   * - Grid row
     - Columns
     - Tie cell places (x, y in um)
   * - 0
     - 4, 5
     - (996.96, 120.96), (1,220.16, 117.18)
   * - 1
     - 0 to 5
     - (106.08, 328.86), (328.80, 325.08), (549.60, 328.86), (769.44, 336.42), (996.96, 325.08),
       (1,220.16, 328.86)
   * - 2
     - 0 to 5, 8, 9
     - (100.80, 536.76), (327.84, 536.76), (546.72, 536.76), (771.84, 536.76), (995.52, 536.76),
       (1,222.08, 536.76), (1,888.32, 536.76), (2,111.04, 536.76)
   * - 3
     - 0 to 9
     - (105.12, 744.66), (329.76, 737.10), (549.60, 744.66), (772.32, 748.44), (996.96, 740.88),
       (1,220.16, 748.44), (1,442.88, 748.44), (1,660.80, 748.44), (1,887.36, 744.66),
       (2,111.04, 752.22)
   * - 4
     - 0 to 5, 8, 9
     - (106.08, 967.68), (326.88, 971.46), (550.08, 960.12), (771.84, 960.12), (996.00, 960.12),
       (1,220.16, 960.12), (1,891.68, 960.12), (2,111.04, 963.90)
   * - 5
     - 2 to 5
     - (549.12, 1,168.02), (774.24, 1,175.58), (993.60, 1,168.02), (1,218.72, 1,168.02)
   * - 6
     - 2 to 5
     - (550.56, 1,379.70), (771.84, 1,379.70), (994.56, 1,379.70), (1,219.20, 1,379.70)

The tie cell of each group drives its tie net ``spare_<row>_<column>_tie``, which holds every input of
the group's gates low and the data and reset inputs (``D``, ``RESET_B``) of its flip-flop low. The
outputs are left open. The flip-flop's clock pin is on a net of the core clock tree (``clk``), so it is
held in reset with its clock running, and its clock pin is a load of the tree that sign-off's clock
figures include. Every spare cell except the 42 flip-flops, and every tie net, carries the do-not-touch
mark, so that repair and the ECO rounds leave them alone. The flip-flops carry no mark, because the
clock tree stage had to move their clock pins onto its own nets. A metal-only change must clear the mark
on the cells and tie nets that it uses before it can reconnect them. How it uses them is described in
the Gimpo-RAKE ECO description (Metal-only change).

The spare cells are in the layout, the DEF and the netlist with physical-only cells. Release 1.1 uses
22 of them, in groups 1_3, 1_4, 1_5, 2_3 and 2_4 (`Release 1.1`_). Those stay in the netlist for
simulation and timing, and the unused spare and tie cells are left out of it. 37 groups are
untouched, and the five groups in use keep 13 unused gates and flip-flops between them.

Hand-off views
--------------

The views are written by ``make views`` from the final database of the run that is released, into the
folder ``views`` of the build folder, and every one of them describes the same layout. ``check-views``
holds them to the final layout: on r09 the GDS references both memories without their layout, the
abstract leaves the keep-out and TopMetal2 free, the pin order agrees with the abstract, every port arc
of both Liberty models lies within 0.5 ps of the flat block's timing (the check allows 5 ps), and the
SDC of each mode and corner times as the original with that corner loaded, to the rounding of the written file (0.5 ps allowed; 0.00 ps on r20's and r21's layout). Each of the first four checks fails on a damaged copy (its ``-bad`` target), and so does the SDC check, on a slow-corner file that is the fast corner's (``check-views-sdc-bad``).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - Layout (GDS)
     - The block's top cell with its standard cells, routing, supply straps and pin labels. Each memory
       is a reference by name to the kit's cell (RM_IHPSG13_1P_256x64_c2_bm_bist,
       RM_IHPSG13_1P_256x32_c2_bm_bist), whose layout the chip takes from the kit's GDS.
   * - Abstract (LEF)
     - Outline, signal pins with their antenna areas, the VDD and VSS pins as the TopMetal1 straps, and
       obstructions on Metal1 to TopMetal1 over the block's own shapes, cut back by the layer's spacing
       around each pin. The keep-out carries nothing on any layer, and TopMetal2 carries nothing
       anywhere.
   * - Netlist with physical-only cells
     - Every instance of the layout with its supply connections, filler cells, antenna diodes and spare
       cells included, for the chip's LVS.
   * - Netlist without physical-only cells
     - The netlist for simulation and timing. It leaves out the filler cells, the antenna diodes (152 in
       r09) and the unused spare cells with their tie cells and nets (314 in release 1.1, every one of
       the 336 in release 1.0). The spares in use and the tie cells of the logic stay.
   * - Liberty, slow and fast
     - A timing model of the block's ports in the functional mode, written from the extracted layout
       at the slow corner (1.08 V, 125 C, maximum RC) and at the fast corner (1.32 V, -40 C, minimum
       RC), one corner per session. It is written without the port drivers, the output loads and the
       exceptions on the reset, scan and crossing ports, which the chip sets itself.
   * - SPEF, slow and fast
     - Parasitics of the final layout, extracted once with the platform's nominal rules and scaled to
       1.12 and 0.88 times the capacitance, as sign-off scales them.
   * - SDC, one per grade, mode and corner
     - The functional constraints of each speed grade and the shift constraints as stand-alone files, with the reference to the mean
       register arrival written out as a named register clock pin, so that they read without the
       project's scripts. Each corner has its own file, written with that corner alone loaded: the
       register nearest the mean arrival is not the same at both corners, and on release 1.2's tree
       no one register lies within 9 ps of the mean at both (r20: 10.4 ps off at the slow corner,
       9.3 ps at the fast). Read the slow file for the slow corner and the fast file for the fast.
   * - Pin order
     - For each edge, the signal pins in order, with their interface, position, layer and direction.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``views/gimpo_rake.gds``
   * - Abstract
     - ``views/gimpo_rake.lef``
   * - Netlists
     - ``views/gimpo_rake.v``, ``views/gimpo_rake_physical.v``
   * - Liberty
     - ``views/gimpo_rake_slow.lib``, ``views/gimpo_rake_fast.lib``
   * - SPEF
     - ``views/gimpo_rake_slow.spef``, ``views/gimpo_rake_fast.spef``
   * - SDC
     - ``views/gimpo_rake_func_slow.sdc``, ``views/gimpo_rake_func_fast.sdc`` (138.24 MHz grade),
       ``views/gimpo_rake_func_153p6mhz_slow.sdc``, ``views/gimpo_rake_func_153p6mhz_fast.sdc``
       (153.6 MHz grade), ``views/gimpo_rake_scan_shift_slow.sdc``,
       ``views/gimpo_rake_scan_shift_fast.sdc`` (both grades)
   * - Pin order
     - ``views/gimpo_rake_pins.txt``

The Liberty models hold only the paths that cross the ports. Paths inside the block are not seen by
chip timing on these models.

Release 1.1
-----------

Release 1.1 adds STATUS[6], activation completed, and reads revision 1 in INFO[11:8] (Gimpo-RAKE
interface, Register map). It is a metal-only change of release 1.0: 22 spare cells are reconnected and
39 nets routed again on Metal1 to Metal3 with Via1 and Via2, and nothing else of the layout moves
(Gimpo-RAKE ECO on the routed database, Metal-only change). A comparison of every layer of the two
streams finds differences on Metal1, Via1, Metal2, Via2 and Metal3 alone (``make mask-diff``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against 1.0
   * - Masks
     - new Metal1, Via1, Metal2, Via2 and Metal3. Every base layer, Via3, Metal4, Via4, Metal5,
       TopVia1, TopMetal1 and TopMetal2 stay, and so do the memories
   * - Outline, pins, pin order, abstract LEF
     - unchanged. The chip keeps the 1.0 abstract and pin order, which ``check-abstract`` holds equal
       byte for byte
   * - GDS
     - replaced
   * - Netlists with and without physical-only cells
     - replaced. The netlist without physical-only cells now holds the 22 spares in use
   * - Liberty, SPEF
     - replaced. No cell on a path that crosses a port changed, and the Liberty values of 1.1 lie
       within 0.9 ps (slow) and 0.3 ps (fast) of 1.0's, from the new extraction around the changed
       wires (development build of the r13 commit against the release 1.0 rebuild)
   * - SDC
     - unchanged, equal byte for byte to 1.0's
   * - Scan
     - the new register is on core chain 1, which grows by one flip-flop. Its multiplexer is made of
       spare gates, so the register is not a scan cell. ATPG models of the chain must include it

The chip repeats its LVS, DRC and timing with the new views. Its base-layer masks do not change.

Release 1.2
-----------

Release 1.2 is a full-layer revision of release 1.1 with the same function, register map, clock,
outline and pins. It gates the clock of every register bank that loads on an enable and builds the
clock tree from smaller buffers (Gimpo-RAKE specification, Clock gating and Clock tree), and it is
built by the whole flow from synthesis. Its figures below are those of run r21, its closing run (run
r20 gave the same layout).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against 1.1
   * - Masks
     - all new; the memories are the same macros in the same places
   * - Outline, pins, pin order
     - unchanged: ``check-abstract`` compares every pin's direction, use, layer and shape and the pin
       order with release 1.1's, read from ``runs/r14_abstract_pins.txt`` and ``runs/r14_pins.txt``
   * - Abstract LEF
     - same size and pins; obstructions and antenna values follow the new layout
   * - Netlists, Liberty, SPEF
     - replaced. The port arcs of the Liberty models follow the new tree, whose mean insertion at the
       slow corner is about 0.65 ns longer than release 1.1's
   * - SDC
     - same constraints, now handed off as one file for each mode and corner
       (``gimpo_rake_func_slow.sdc`` and so on) in place of one for each mode. Release 1.1's single
       file named a register within 4.4 ps of the mean at both corners; on the gated tree the best
       such register is 10.4 ps off, so each corner now names its own
   * - Scan
     - nine chains as before, reordered by the new placement, over the same 11,134 flip-flops, now
       with the release 1.1 activation-completed register a scan cell. 343 clock gates (53 before)
       pass the clock while ``scan_en`` is high
   * - Power on the workload
     - 49.7 mW against 103.2 mW, 18.2 mW of it in the clock network against 53.1 mW
   * - Static IR drop
     - lower with the current, within the 3% per rail of release 1.1

The chip repeats its LVS, DRC, timing and power analysis with the new views.

Release 1.3
-----------

Release 1.3 is a full-layer revision of release 1.2 with the same function, register map (INFO[11:8]
stays 1), outline, pins and pin order. One layout is signed off at two core clock periods, so either
chip can take the same views. Its figures are those of run r25, its closing run.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Cycles a chip
     - Functional SDC, slow and fast corners
   * - 138.24 MHz
     - 7.234 ns
     - 36
     - ``views/gimpo_rake_func_slow.sdc``, ``views/gimpo_rake_func_fast.sdc``
   * - 153.6 MHz
     - 6.510 ns
     - 40
     - ``views/gimpo_rake_func_153p6mhz_slow.sdc``, ``views/gimpo_rake_func_153p6mhz_fast.sdc``

The grades share the ring clock, the shift mode and its files (``views/gimpo_rake_scan_shift_slow.sdc``
and ``_fast.sdc``), the uncertainties, on-chip variation, the corners and the port budgets, which
stay in nanoseconds. The chip reads the functional file of its own grade. The Liberty models are
written from the 153.6 MHz constraints; their arcs are delays and do not depend on the period.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, r25)
     - 138.24 MHz
     - 153.6 MHz
   * - Setup, slow / typical / fast corner
     - +0.804 / +2.127 / +2.536 ns
     - +0.080 / +1.403 / +1.812 ns
   * - Hold, functional, slow / typical / fast
     - +0.122 / +0.078 / +0.050 ns
     - the same
   * - Hold, shift mode, fast
     - +0.050 ns
     - the same
   * - Core clock, slow corner
     - skew 0.985 ns, mean arrival 3.19 ns; port registers within 0.260 ns of the mean
     - the same tree
   * - Macro clock lead (flow, slow corner)
     - 0.673 to 0.702 ns
     - the same
   * - Power on the workload, typical corner
     - 55.26 mW (clock 21.62 mW)
     - 61.14 mW (clock 23.96 mW)
   * - Static IR drop, VDD
     - 0.10% (1.23 mV)
     - 0.11% (1.37 mV)

The workload offers a chip every 36 cycles at both grades, as the locked bench does. At 153.6 MHz a
chip in use lasts 40 cycles, so the workload there runs the datapath 11% more often than the air
interface does, and 61.14 mW is an upper bound for the grade in use. At 138.24 MHz the workload's
pacing is the real one.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against 1.2
   * - Masks
     - all new; the memories are the same macros in the same places
   * - Outline, pins, pin order
     - unchanged (``check-abstract`` against release 1.1's files, as in release 1.2)
   * - Netlists, Liberty, SPEF
     - replaced. The mean insertion at the slow corner is 3.19 ns (sign-off) against 3.17 ns
   * - SDC
     - the 138.24 MHz files as before, and the 153.6 MHz grade's functional files beside them
   * - Scan
     - nine chains over 11,971 flip-flops (11,134 before); 348 clock gates (343)
   * - Register access and output latencies
     - unchanged (Gimpo-RAKE interface)

Release 1.4
-----------

Release 1.4 is a full-layer revision of release 1.3 with the same register map (INFO[11:8] stays 1),
outline, pins, pin order, grades and constraint files. It mends four faults of function (the
README's Release 1.4 table; Gimpo-RAKE specification, Cell timing, Fates and Rates and pacing;
Gimpo-RAKE interface, Register ring) and drives ``ring_out_data`` straight from its output register
again, so the Liberty models' ring output arcs follow the block's timing (``check-views-lib``). Its
figures are those of run r31; run r32 signed the same files off again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, r31)
     - 138.24 MHz
     - 153.6 MHz
   * - Setup, slow / typical / fast corner
     - +0.797 / +2.413 / +2.683 ns
     - +0.073 / +1.689 / +1.959 ns
   * - Hold, functional, slow / typical / fast
     - +0.172 / +0.104 / +0.052 ns
     - the same
   * - Hold, shift mode, fast
     - +0.052 ns
     - the same
   * - Core clock, slow corner
     - skew 1.346 ns, mean arrival 3.158 ns; port registers within 0.211 ns of the mean
     - the same tree
   * - Macro clock lead (flow, slow corner)
     - 0.629 to 0.685 ns
     - the same
   * - Power on the workload, typical corner
     - 56.03 mW (clock 22.21 mW)
     - 62.02 mW (clock 24.63 mW)
   * - Static IR drop, VDD
     - 0.16% (1.89 mV)
     - 0.18% (2.11 mV)

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against 1.3
   * - Masks
     - all new; the memories are the same macros in the same places
   * - Outline, pins, pin order
     - unchanged (``check-abstract`` against release 1.1's files)
   * - Netlists, Liberty, SPEF
     - replaced. The mean insertion at the slow corner is 3.158 ns (sign-off) against 3.19 ns
   * - SDC
     - the same files for each grade, mode and corner, written again from the new layout
   * - Scan
     - nine chains over 12,315 flip-flops (11,971 before); 364 clock gates (348)
   * - Register access and output latencies
     - unchanged (Gimpo-RAKE interface); a header that meets a core reset is answered in place with
       an error (`Resets`_ above)

Release 1.5
-----------

Release 1.5 is a full-layer revision of release 1.4 with the same register map (INFO[11:8] stays 1),
outline, pins, pin order, grades and constraint files. Its ring node answers a taken request with an
error when a core reset falls at any time before the edge that sends the response, where release
1.4 missed a reset in the last ring cycle before that edge (Gimpo-RAKE interface, Register ring). Its
clock tree is corrected on the routed layout, which brings the core clock's skew to 0.702 ns at the
slow corner (Gimpo-RAKE specification, Clock tree). Its figures are those of run r33; run r34 signed
the same files off again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, r33)
     - 138.24 MHz
     - 153.6 MHz
   * - Setup, slow / typical / fast corner
     - +0.763 / +2.006 / +2.447 ns
     - +0.039 / +1.282 / +1.723 ns
   * - Hold, functional, slow / typical / fast
     - +0.161 / +0.092 / +0.052 ns
     - the same
   * - Hold, shift mode, fast
     - +0.052 ns
     - the same
   * - Core clock, slow corner
     - skew 0.702 ns, mean arrival 3.268 ns; port registers within 0.246 ns of the mean
     - the same tree
   * - Macro clock lead (flow, slow corner)
     - 0.709 to 0.756 ns
     - the same
   * - Power on the workload, typical corner
     - 62.52 mW (clock 28.63 mW)
     - 69.18 mW (clock 31.73 mW)
   * - Static IR drop, VDD
     - 0.13% (1.53 mV)
     - 0.14% (1.70 mV)

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 against 1.4
   * - Masks
     - all new; the memories are the same macros in the same places
   * - Outline, pins, pin order
     - unchanged (``check-abstract`` against release 1.1's files)
   * - Netlists, Liberty, SPEF
     - replaced. The mean insertion at the slow corner is 3.268 ns (sign-off) against 3.158 ns, since
       the early leaves now drive their registers through added buffers
   * - SDC
     - the same files for each grade, mode and corner, written again from the new layout
   * - Scan
     - nine chains over 12,315 flip-flops; 364 clock gates
   * - Register access and output latencies
     - unchanged (Gimpo-RAKE interface); a response whose edge follows the fall of ``rst_n`` is an
       error response (`Resets`_ above)

What sign-off checked
---------------------

Sign-off of release 1.5 is that of run r34 at commit d554b17 on the files that run r33 built from
an empty build folder: ``make signoff`` printed ``SIGNOFF PASS gimpo_rake: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` and the same for ``gimpo_rake_153p6mhz``, with
``lock`` and ``record`` among the passed, and the own checks all passed. Its figures are under `Release 1.5`_ and in the README's targets table.

Sign-off of release 1.4 is that of run r32 at commit 3b02c22 on the files that run r31 built from
an empty build folder: ``make signoff`` printed ``SIGNOFF PASS gimpo_rake: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` and the same for ``gimpo_rake_153p6mhz``, with
``lock`` and ``record`` among the passed, and the own checks all passed; ``signoff run --release``
of both grades on the same files printed the same verdicts. Its figures
are under `Release 1.4`_ and in the README's targets table.

Sign-off of release 1.3 is that of run r25 at commit daff8ec, on one layout for both grades:
``signoff run --release`` of ``signoff/gimpo_rake.toml`` printed ``SIGNOFF PASS gimpo_rake: 30
passed; not applicable: frozen, rebuilt, levels, faults``, and the 153.6 MHz configuration
printed ``SIGNOFF PASS gimpo_rake_153p6mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in ``make signoff`` and again with ``--release``. Its figures are under `Release 1.3`_ and in the README's targets table. The paragraphs
below describe release 1.1's sign-off, whose scope is the same.

Sign-off of release 1.1 is the ``signoff run`` of r14, which ``make signoff`` ran in one pass from an
empty build folder at commit a69a7a0, after it had rebuilt release 1.0 and applied the change, in both
modes at the slow, typical and fast corners, with parasitics that it extracted itself and 5% on-chip
variation. It printed ``SIGNOFF PASS gimpo_rake: 30 passed; not applicable: lock, rebuilt, levels,
faults`` and the own checks all passed. ``signoff run --release`` on the same files, from the
project's checkout, printed ``SIGNOFF PASS gimpo_rake: 31 passed; not applicable: rebuilt, levels,
faults``, with ``lock`` and ``frozen`` passing (590 DRC rules there, the tool leaving the kit's extra
rules out of a release of over 10,000 cells; runs/r14_release_signoff.txt, runs/r14_release_1_1.rst).
r14's databases and views are those of the first run of the change, r13, byte for byte. Release 1.0's sign-off,
run r12, is in runs/r12_release.rst; its figures differ from these by a few picoseconds at most.

.. list-table::
   :header-rows: 1

   * - Group
     - Result (r14)
   * - Bench on the RTL, coverage, mutants
     - pass (twelve runs, 99.6% of lines, 98.9% of branches, 29 of 30 and 19 of 20 mutants)
   * - Gate-level simulation, synthesized and final netlists
     - pass (24 runs, from three random starts and from all ones)
   * - Equivalence of the final netlist and the 1.1 synthesis
     - pass
   * - Final netlist against the RTL
     - pass (every output and macro input, 10,925 of 11,056 registers proved, the other compare
       points with no difference in 64 random runs of 20,000 cycles)
   * - Structure, size
     - pass (46,745 logic cells)
   * - Crossings
     - pass (57)
   * - Frozen against release 1.0
     - pass (0 cells added, removed, resized or moved, 39 nets rerouted, base layers, pins, pin order,
       outline, clock tree and Via3 to TopMetal2 unchanged, the netlist unchanged but for the 22 spares
       in use and the three released cells whose input pin moves)
   * - Setup and hold
     - pass in both modes at every corner. Setup at the slow corner +0.054 ns, ``acc_loop`` +0.869 ns
       (flow), hold at the fast corner +0.065 ns
   * - Clocks, port skew, SDC, constraints, exceptions, goals
     - pass (core clock skew 0.556 ns, mean arrival 2.684 ns at the slow corner; port skew 0.275 ns)
   * - Electrical
     - pass (slew, capacitance and fanout at every corner in both modes)
   * - Placement, macros, grid, routing, antenna
     - pass (0 router violations)
   * - Power and static IR drop
     - pass (103.2 mW, 0.23% on VDD)
   * - LVS
     - pass (170,269 instances, 62,878 nets, 133 ports)
   * - DRC, the kit's main and extra rules
     - pass, 0 errors in 862 rules
   * - Record
     - pass, 17 of 17 figures within their tolerance of runs/signoff.csv

Sign-off left the following out:

- the inside of the memories, which LVS and DRC treat as the kit's black boxes and compare only at
  their pins and edges,
- the kit's density rules (see `Fill and density`_),
- IR drop at any corner other than the typical one, dynamic drop and current density,
- glitch power, since the workload's activity comes from a run without cell delays,
- the capture cycle of scan, which is not a mode of its own,
- the scan outputs in the equivalence checks, which compare only with ``scan_en`` low,
- the hand-off views, which sign-off does not read.

Open items
----------

The pending list names no check of sign-off: its items are the project's own (the README lists
them). The locked cell limit (62,000) is a ceiling, not the planned size, which the Gimpo-RAKE
specification (Size) gives from measurement. Four weaknesses matter at the chip. A CQI_THR write
while a CQI report is counted out changes that report's thresholds (Gimpo-RAKE interface,
Concurrent requests), in every release. A core reset that begins inside the setup and hold window
of the ring node's flip-flops at the ``ring_clk`` edge of a header that the node sends, an answer
in place or a response, can leave that header malformed (`Resets`_). The core clock's skew,
0.702 ns at the slow corner in release 1.5 (1.346 ns in release 1.4), is above the 0.5 ns that the
specification allows at 6.510 ns, though setup and hold close with it and the port registers lie
within 0.246 ns of the mean arrival. The new register of release 1.1 is on scan
chain 1 through a multiplexer of spare gates and is not a scan cell, so the chip's ATPG model of
release 1.1 must include it.

Release 1.1 is made of the files of run r14, a single ``make signoff`` pass at commit a69a7a0 from an
empty build folder, which rebuilt release 1.0 and applied the change (runs/r14_release_1_1.rst).
