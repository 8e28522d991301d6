r13: release 1.1, the metal-only change of release 1.0
=======================================================

Release 1.1 adds STATUS[6], activation completed, and INFO[11:8] = 1 (Gimpo-RAKE interface, Register
map) in the metal layers of release 1.0. The bench fails on the 1.0 RTL with the new checks (read
of INFO gave 0033, expected 0133; STATUS gave 0006 where 0046 was expected after the handoff of
``change_equal``) and passes on the changed RTL. The RTL change is one register in the handover
sequencer and two read terms in the register file.

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=14`` in a clean clone of commit 7cf9378 with an empty build
folder, started on 2026-12-22 at 22:04 UTC, in one pass to the views:

.. code-block:: text

   22:04  start; release 1.0 extracted from 8412d79 and built by its own make at 8 threads
   22:04  synthesis of release 1.0; 22:47 detailed route; 23:36 final database; 23:39 views
   23:40  sha256sum -c of 18 digests of r12: all OK
   23:41  15_metal_patch   (3 s)
   23:43  16_metal_route   (2 min: scratch route session, wire encoding, check session)
   23:45  final database, 23:47 GDS, 23:48 views
   23:48  own checks and sign-off run side by side

The own checks and the sign-off run then started side by side, and ``size`` and ``equiv`` ended in
ERROR at once: ``files.synth: there is no file build/flow/synth.v``. The layout of release 1.1 starts
from release 1.0's database, so no stage of ``final`` or ``views`` needs the 1.1 synthesis, and the
target did not build it. The run was stopped (its other checks had passed so far), ``make signoff``
was given ``synth`` as a prerequisite (commit 8b7155a, Makefile only; ``git diff 7cf9378 8b7155a``
touches the Makefile and adds flow/mask_diff.py and flow/eco_paths.tcl, which no stage reads), the
clone was brought to 8b7155a and ``make signoff THREADS=8 SIGNOFF_JOBS=14`` started again at 23:53 in
the same build folder. It synthesized the 1.1 RTL (``synth.v`` equal by SHA-256 to the development
build's), found every other stage's input digests unchanged, and ran the own checks and the sign-off
from 23:54 to 00:32 UTC on 2026-12-23.

The rebuilt release 1.0 matched all 18 digests of run r12 that carry no date
(``sha256sum -c``: synth.v, 10_detail_route.odb to 14_eco.odb, final.odb, final.def, final.v,
final.rpt and the LEF, netlists, Liberty, SDC and pin order views). r13's ``15_metal_patch.odb``,
``16_metal_route.odb``, ``final.odb``, ``final.def``, ``final.v`` and ``final.rpt`` are equal by SHA-256 to
those of the development build of the same commit, which ran the same stages at the same thread count.

Earlier attempts
----------------

Development builds of each commit (the project's checkout, the same stages) found three faults before
r13, and two starts of r13 at earlier commits were stopped when they did:

1. The first patch put the INFO[8] gates in series with the read data of bit 8. The read gate
   ``_73310_`` then drove a 200 um wire to the spares, and the flow's final report read
   ``slow setup clk -0.972`` (path from ``u_regs.finger_index[0]`` to ``u_regs.hs_rdata[8]``, 1.198 ns
   on the read gate, 0.749 ns on the spare NAND2). STATUS[6] had +0.04 ns on the same kind of path.
   Both terms now enter through the clear input C1 of their read gates, which is driven from early
   decode logic, and the flow's worst slack went back to release 1.0's +0.054 ns.
2. The hand-off netlist script stopped with ``ODB-0372`` (a reconnected group's tie net still carried
   its do-not-touch mark); it now clears the mark on every spare tie net first (r13 at e956a83 stopped).
3. The development build's sign-off failed ``electrical`` on fanout, in every mode and corner:
   ``place15572/X 10 (at most 8), place15009/X 9 (at most 8)`` and the scan enable buffer of
   ``net21707``. The patch had added loads to nets that already drove eight. ``owner`` and the local
   read enable are now read once through a spare inverter, and the reset and the two scan enables
   come from other buffers of the same signals with four loads (r13 at bfa8d47 stopped).

The patch
---------

``eco/release-1.1/patch.txt``: 22 spares of groups 1_3, 1_4, 1_5, 2_3 and 2_4, four released pins
moved, 39 nets changed, every one of them routed on Metal1 to Metal3 in release 1.0
(``15_metal_patch.log``).

.. code-block:: text

   (15_metal_patch.log, the gate, move and summary lines, and the released nets among the 39; the 22 new eco_ nets had no wires)
   gate spare_1_5_inv_0 INV A=u_seq.owner Y=eco_owner_n
   gate spare_1_5_nor2_0 NOR2 A=u_seq.serving B=eco_owner_n Y=eco_owner_first
   gate spare_1_5_nand2_0 NAND2 A=u_seq.serving B=eco_owner_n Y=eco_owner_second_n
   gate spare_1_5_inv_1 INV A=eco_owner_second_n Y=eco_owner_second
   gate spare_1_5_nor2_1 NOR2 A=eco_owner_first B=eco_owner_second Y=eco_owner_same
   gate spare_2_4_nor2_0 NOR2 A=_30899_ B=eco_owner_same Y=eco_handoff
   gate spare_1_4_nor2_0 NOR2 A=eco_handoff B=eco_completed Y=eco_completed_hold_n
   gate spare_1_4_nor2_1 NOR2 A=_30882_ B=eco_completed_hold_n Y=eco_completed_next
   gate spare_1_4_dfrbpq_0 DFFR D=eco_completed_d RESET_B=net15207 Q=eco_completed
   gate spare_1_4_inv_0 INV A=net21690 Y=eco_scan_en_n
   gate spare_1_4_nand2_1 NAND2 A=eco_completed_next B=eco_scan_en_n Y=eco_scan_capture_n
   gate spare_2_4_nand2_0 NAND2 {A=u_timing_1.cqi_clear_kept\[1\]} B=net21821 Y=eco_scan_shift_n
   gate spare_1_4_nand2_0 NAND2 A=eco_scan_shift_n B=eco_scan_capture_n Y=eco_completed_d
   gate spare_1_3_inv_0 INV A=net15572 Y=eco_local_read_n
   gate spare_1_3_inv_1 INV A=eco_local_read_n Y=eco_local_read
   gate spare_1_3_nand2_0 NAND2 A=_35791_ B=eco_completed Y=eco_status_completed_n
   gate spare_1_3_nor2_0 NOR2 A=eco_status_completed_n B=eco_local_read_n Y=eco_status_read_completed
   gate spare_1_3_nor2_1 NOR2 A=net13603 B=eco_status_read_completed Y=eco_status_clear_n
   gate spare_2_3_inv_0 INV A=eco_status_clear_n Y=eco_status_clear
   gate spare_2_3_nand2_0 NAND2 A=_35795_ B=eco_local_read Y=eco_info_read_n
   gate spare_2_3_inv_1 INV A=net13603 Y=eco_read_clear_n
   gate spare_2_3_nand2_1 NAND2 A=eco_read_clear_n B=eco_info_read_n Y=eco_info_clear
   move u_timing_1.cqi_clear_kept\[0\]$_DFFE_PN0P_/SCD from u_timing_1.cqi_clear_kept\[1\] to eco_completed
   move _73310_/B2 from net15572 to eco_local_read
   move _73452_/C1 from net13603 to eco_status_clear
   move _73310_/C1 from net13603 to eco_info_clear
   changed net _30882_                       7 pins  released wire on Metal1 Metal2 Metal3
   changed net _30899_                       4 pins  released wire on Metal1 Metal2 Metal3
   changed net _35791_                       8 pins  released wire on Metal1 Metal2 Metal3
   changed net _35795_                       5 pins  released wire on Metal2 Metal3
   changed net net13603                      9 pins  released wire on Metal1 Metal2 Metal3
   changed net net15207                      6 pins  released wire on Metal1 Metal2 Metal3
   changed net net15572                      9 pins  released wire on Metal1 Metal2 Metal3
   changed net net21690                      6 pins  released wire on Metal1 Metal2 Metal3
   changed net net21821                      6 pins  released wire on Metal1 Metal2 Metal3
   changed net spare_1_3_tie                 5 pins  released wire on Metal1 Metal2 Metal3
   changed net spare_1_4_tie                 2 pins  released wire on Metal1 Metal2 Metal3
   changed net spare_1_5_tie                 5 pins  released wire on Metal1 Metal2 Metal3
   changed net spare_2_3_tie                 7 pins  released wire on Metal1 Metal2 Metal3
   changed net spare_2_4_tie                 9 pins  released wire on Metal1 Metal2 Metal3
   changed net u_seq.owner                   9 pins  released wire on Metal2 Metal3
   changed net u_seq.serving                 5 pins  released wire on Metal1 Metal2 Metal3
   changed net u_timing_1.cqi_clear_kept\[1\]  4 pins  released wire on Metal1 Metal2 Metal3
   22 spare cells used, 4 released pins moved, 39 nets changed

Routing
-------

``16_metal_route`` routed the 39 nets with every other net held as special wiring:

.. code-block:: text

   patches: 114404 on held nets, written to build/flow/16_metal_route_patches.txt
   metal route: 39 changed nets, 61999 nets held with 114404 patches
   wires: 39 nets, 4023 commands, written to build/flow/16_metal_route_wires.txt
   compare: 61999 held nets equal, 39 changed nets, 0 faults
   (16_metal_route_route.log)
   Total number of vias = 543.
   Total wire length on LAYER Metal1 = 22 um.
   Total wire length on LAYER Metal2 = 3133 um.
   Total wire length on LAYER Metal3 = 3417 um.
   Total number of vias = 543.
   [INFO ANT-0002] Found 0 net violations.

Frozen, masks and timing of the changed paths
---------------------------------------------

Sign-off's ``frozen`` against the rebuilt release 1.0 database passed 14 of 14 items with 0 changes
each (ports, base layers, clock tree, pins, pin order, outline, and the layers Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2). Its figures: cells added 0, removed 0, resized 0,
moved 0, nets rerouted 39.

``make mask-diff`` (every layer of the two streams XORed over the whole top cell,
runs/r13_mask_diff.txt) finds differences on five layers only, so five masks change: Metal1 (16
polygons, 4.1 um2, the pin access of the spares), Via1 (57), Metal2 (313), Via2 (446) and Metal3
(202). Every base layer, Via3 and every layer above it, and the memories are equal.

``make eco-paths``: worst slack through each changed net in the functional mode, release 1.0 and r13
(ns; ``-`` where the net does not exist or is only on scan paths):

.. code-block:: text

   net                              setup_slow setup_fast  hold_slow  hold_fast net                              setup_slow setup_fast  hold_slow  hold_fast
   _30882_                               0.886      4.718      1.506      0.554 _30882_                               0.574      4.539      1.601      0.587
   _30899_                               1.668      5.091      1.817      0.652 _30899_                               0.732      4.786      2.120      0.729
   _35791_                               1.514      5.058      2.803      1.003 _35791_                               1.060      4.921      3.147      1.111
   _35795_                               1.018      4.905      1.752      0.634 _35795_                               0.296      4.673      1.802      0.633
   eco_completed                             -          -          -          - eco_completed                         4.398      6.060      0.780      0.246
   eco_completed_d                           -          -          -          - eco_completed_d                       0.717      4.602      0.871      0.297
   eco_completed_hold_n                      -          -          -          - eco_completed_hold_n                  0.732      4.786      0.871      0.297
   eco_completed_next                        -          -          -          - eco_completed_next                    0.717      4.602      0.871      0.297
   eco_handoff                               -          -          -          - eco_handoff                           0.732      4.786      1.828      0.641
   eco_info_clear                            -          -          -          - eco_info_clear                        1.883      5.098      1.802      0.633
   eco_info_read_n                           -          -          -          - eco_info_read_n                       2.025      5.215      1.802      0.633
   eco_local_read                            -          -          -          - eco_local_read                        3.313      5.615      2.021      0.734
   eco_local_read_n                          -          -          -          - eco_local_read_n                      3.313      5.615      2.021      0.734
   eco_owner_first                           -          -          -          - eco_owner_first                       3.652      5.821      1.828      0.641
   eco_owner_n                               -          -          -          - eco_owner_n                           3.442      5.751      2.322      0.790
   eco_owner_same                            -          -          -          - eco_owner_same                        3.442      5.751      1.828      0.641
   eco_owner_second                          -          -          -          - eco_owner_second                      3.442      5.751      1.865      0.661
   eco_owner_second_n                        -          -          -          - eco_owner_second_n                    3.442      5.751      1.865      0.661
   eco_read_clear_n                          -          -          -          - eco_read_clear_n                      1.883      5.098      2.569      0.941
   eco_scan_capture_n                        -          -          -          - eco_scan_capture_n                    0.717      4.602      0.871      0.297
   eco_scan_en_n                             -          -          -          - eco_scan_en_n                             -          -          -          -
   eco_scan_shift_n                          -          -          -          - eco_scan_shift_n                          -          -          -          -
   eco_status_clear                          -          -          -          - eco_status_clear                      1.456      4.975      1.843      0.645
   eco_status_clear_n                        -          -          -          - eco_status_clear_n                    1.456      4.975      1.843      0.645
   eco_status_completed_n                    -          -          -          - eco_status_completed_n                1.956      5.216      1.843      0.645
   eco_status_read_completed                 -          -          -          - eco_status_read_completed             1.956      5.216      1.843      0.645
   net13603                              2.635      5.353      1.832      0.691 net13603                              1.456      4.975      2.226      0.816
   net15207                              3.718      5.777      2.531      0.915 net15207                              3.489      5.708      2.718      0.968
   net15572                              4.140      5.905      1.598      0.587 net15572                              3.313      5.615      1.693      0.618
   net21690                                  -          -          -          - net21690                                  -          -          -          -
   net21821                                  -          -          -          - net21821                                  -          -          -          -
   spare_1_3_tie                             -          -          -          - spare_1_3_tie                             -          -          -          -
   spare_1_4_tie                             -          -          -          - spare_1_4_tie                             -          -          -          -
   spare_1_5_tie                             -          -          -          - spare_1_5_tie                             -          -          -          -
   spare_2_3_tie                             -          -          -          - spare_2_3_tie                             -          -          -          -
   spare_2_4_tie                             -          -          -          - spare_2_4_tie                             -          -          -          -
   u_seq.owner                           3.027      5.561      1.413      0.456 u_seq.owner                           2.394      5.401      1.452      0.471
   u_seq.serving                         1.104      4.718      0.509      0.177 u_seq.serving                         0.574      4.539      0.831      0.275
   u_timing_1.cqi_clear_kept[1]          2.491      5.354      0.502      0.174 u_timing_1.cqi_clear_kept[1]          2.120      5.237      1.011      0.352

runs/layout_change.png shows the changed shapes (red) over Metal1 to Metal4 of r13 in the window
740 to 1,260 um by 300 to 570 um, which holds the five spare groups.

Sign-off
--------

The sign-off run of the second invocation (``-j 14``, 23:54 to 00:32, DRC 2,256 s with all 862 rules)
printed ``SIGNOFF PASS gimpo_rake: 30 passed; not applicable: lock, rebuilt, levels, faults``, with
``frozen`` passing, and the own checks all passed (runs/r13_signoff.txt). Against release 1.0's r12:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - r13 (release 1.1)
   * - Setup slack, functional, slow / typical / fast (ns)
     - +0.054 / +2.007 / +2.443
     - +0.054 / +2.007 / +2.443
   * - Hold slack, functional, slow / typical / fast (ns)
     - +0.232 / +0.147 / +0.065
     - +0.232 / +0.147 / +0.065
   * - Setup and hold slack, shift, slow (ns)
     - +23.697, +0.263
     - +23.679, +0.263
   * - Synthesized cells, logic cells, registers
     - 49,127, 46,679, 11,133
     - 49,186, 46,745, 11,134
   * - Wire length (um), vias
     - 4,563,443
     - 4,568,026, 496,777
   * - Power (mW), IR drop
     - 103.15, 0.23%
     - 103.15, 0.23%
   * - LVS
     - 170,269 instances, 62,878 nets
     - 170,269 instances, 62,878 nets
   * - Rerouted nets, changed cells
     - none
     - 39 nets, 0 cells

runs/signoff.csv was recorded again from r13's files (``signoff run --record`` on the checks that
give its figures, from the project's checkout): synth_cells 49,127 to 49,186, timed endpoints 65,256 to
65,260, wire length 4.56344e+06 to 4.56803e+06 um, power 103.154 to 103.155 mW; the other 13
figures are unchanged. ``signoff run signoff/gimpo_rake.toml --release`` from the project's checkout on r13's files, 00:33 to 00:48 UTC, printed ``SIGNOFF PASS gimpo_rake: 31 passed; not applicable: rebuilt, levels, faults``, with ``lock`` and ``frozen`` passing (590 DRC rules there, the tool leaving the kit's extra rules out of a release of over 10,000 cells; runs/r13_release_signoff.txt).

Not checked
-----------

- ATPG: the new register is on chain 1 through a multiplexer of spare gates, which check-scan shifts
  through, but no test patterns were generated.
- Capture through the multiplexer with ``scan_en`` low is covered by equivalence, which compares with
  ``scan_en`` = 0, and not by the scan check.
- A handoff and an accepted ACT_CTRL write in one cycle cannot be made at the ports (Gimpo-RAKE
  interface, Concurrent requests), so the chosen outcome (the write wins) rests on the RTL and on
  equivalence with it, not on a bench run.
