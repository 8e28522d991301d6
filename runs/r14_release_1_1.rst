r14: release 1.1, the closing run
=================================

r14 is the single pass that closes release 1.1: ``make signoff THREADS=8 SIGNOFF_JOBS=14`` in a clean
clone of commit a69a7a0 with an empty build folder. It rebuilt release 1.0 from the files of commit
8412d79, applied the metal-only change, wrote the views, and ran the own checks and the sign-off in
one invocation. The change itself, its patch and its earlier attempts are in runs/r13_release_1_1.rst.
Two things differ from r13: the ``[frozen]`` table now keeps the netlist, and the own checks prove the
outcome of a handoff and an accepted ACT_CTRL write in one cycle (``check-meeting``). Neither is a
stage input, so every database and view is r13's.

Run
---

.. code-block:: text

   01:29:49  start, 2026-12-23 UTC
   01:30:44  synthesis of the 1.1 RTL (build/flow/synth.v)
   01:31:42  release 1.0 extracted from 8412d79, its synthesis by its own make at 8 threads
   02:12:56  release 1.0 detailed route; 02:59 last ECO round; 03:00 final database; 03:02 views
   03:04     sha256sum -c of the 18 undated digests of r12: 18 OK
   03:04:13  15_metal_patch
   03:06:20  16_metal_route
   03:08:45  final database, 03:10 GDS, 03:11 views
   03:12     own checks and sign-off run side by side
   03:51:54  make exit 0 (2 h 22 min in all)

``build/flow`` of r14 and of r13 are equal by SHA-256 in ``synth.v``, ``15_metal_patch.odb`` and its
net list, ``16_metal_route.odb`` and ``.def``, ``final.odb``, ``final.def``, ``final.v``,
``final.rpt`` and the views (abstract LEF, both netlists, both Liberty models, both SDC files and the
pin order): 17 of 17 files. The GDS and SPEF carry dates and were not compared.

Sign-off
--------

The sign-off run printed ``SIGNOFF PASS gimpo_rake: 30 passed; not applicable: lock, rebuilt, levels,
faults`` and the own checks all passed (runs/r14_signoff.txt). ``lock`` has nothing to compare in a
clean clone without the locked limits beside it; the release run below compares it. The figures are
r13's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - Setup slack, functional, slow / typical / fast (ns)
     - +0.054 / +2.007 / +2.443
     - +0.054 / +2.007 / +2.443
   * - Hold slack, functional, slow / typical / fast (ns)
     - +0.232 / +0.147 / +0.065
     - +0.232 / +0.147 / +0.065
   * - Setup and hold slack, shift, slow (ns)
     - +23.679, +0.263
     - +23.679, +0.263
   * - ``acc_loop`` setup at slow, hold at fast (ns, own SPEF)
     - +0.869, +0.126
     - +0.869, +0.126
   * - Synthesized cells, timed endpoints
     - 49,186, 65,260
     - 49,186, 65,260
   * - Wire length (um), power (mW)
     - 4.568e+06, 103.15
     - 4.568e+06, 103.15
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 39
     - 0, 0, 0, 0; 39
   * - Frozen items
     - 14 of 14
     - 16 of 16 (netlist and the except list added)

Setup is the smallest of each corner's setup groups; at the typical and fast corners that is an
output path (``output_setup``), and register to register reads +2.761 and +3.120 ns.

Frozen netlist
--------------

The change request asked the ``[frozen]`` table to name each spare in use under ``except``. Without
``netlist`` among the kept items the spares change nothing that the table keeps, and the check refuses
such entries (r13, with the 22 spares listed: ``fail listed: 22 frozen.except names that match no
change``). With ``netlist`` kept, every cell and connection is compared with release 1.0, and the
entries match. On r13's files, with the spares alone listed, it failed on the three released cells
whose input pin the patch moves:

.. code-block:: text

   FAIL  frozen       15 of 16 items passed, 68 s
           fail netlist: 3 changes: _73310_ (was sg13g2_a221oi_1 ... B2=place15572.X C1=place13603.X,
           is sg13g2_a221oi_1 ... B2=spare_1_3_inv_1.Y C1=spare_2_3_nand2_1.Y), _73452_ (was ...
           C1=place13603.X, is ... C1=spare_2_3_inv_0.Y), u_timing_1.cqi_clear_kept[0]$_DFFE_PN0P_
           (was sg13g2_sdfrbpq_1 ... SCD=u_timing_1.cqi_clear_kept[1]$_DFFE_PN0P_.Q ..., is
           sg13g2_sdfrbpq_1 ... SCD=spare_1_4_dfrbpq_0.Q ...)
           note: netlist: frozen.except allows 22 changes

The table now lists the 22 spares and those three cells (commit b4f6fb8), and r14's ``frozen`` passed
16 of 16 items with ``netlist: frozen.except allows 25 changes``.

Handoff and ACT_CTRL write in one cycle
---------------------------------------

The two cannot meet at the ports (Gimpo-RAKE interface, Concurrent requests), so the bench cannot
show which wins. ``check-meeting`` proves it on the handover sequencer's RTL with Yosys's SAT solver,
over two cycles from any register state, for either cell, and checks that each premise can be met.
The final netlist's equivalence with the RTL (sign-off ``equiv``) carries it to the layout. From r14's
own checks:

.. code-block:: text

   pass  write wins, owner 0 to 1: STATUS[6] is 0 after the cycle, premise met
   pass  handoff sets, owner 0 to 1: STATUS[6] is 1 after the cycle, premise met
   pass  write wins, owner 1 to 0: STATUS[6] is 0 after the cycle, premise met
   pass  handoff sets, owner 1 to 0: STATUS[6] is 1 after the cycle, premise met
   meeting: 4 of 4 proved, 6 s

``check-meeting-bad`` gives the handoff priority in a copy of the sequencer, and the two ``write
wins`` proofs fail (``STATUS[6] can be 1 after the cycle``). A copy in which the owner never passes
on (``owner <= owner`` at the end of the owner's subframe), run by hand once, failed all four on their
premises (``the premise cannot be met``).

Release run and record
----------------------

``signoff run signoff/gimpo_rake.toml --release --out build/signoff/release -j 14``, from the project's
checkout at 3b7bc76 (which changes no stage input after a69a7a0) with build/ linked to r14's build
folder and the locked limits beside it, 03:52 to 04:08 UTC, printed ``SIGNOFF PASS gimpo_rake: 31
passed; not applicable: rebuilt, levels, faults``, with ``lock``, ``frozen`` (16 of 16) and
``record`` (17 of 17) passing. It ran 590 DRC rules, since the tool leaves the kit's extra rules out
of a release of over 10,000 cells; ``make signoff`` ran all 862 (runs/r14_release_signoff.txt).

runs/signoff.csv was recorded again from r14's files (``signoff run --record`` with ``bench``,
``size``, ``placement``, ``routing``, ``power``, ``slack`` and ``sdc``, which wrote 11 figures, then
with ``constrained`` and ``exceptions``, which wrote the other 4). The file came out byte for byte as
recorded from r13.

``make mask-diff`` and ``make eco-paths`` on r14's files (runs/r14_mask_diff.txt,
runs/r14_eco_paths.txt) give r13's tables: Metal1 (16 polygons), Via1 (57), Metal2 (313), Via2 (446)
and Metal3 (202) change and no other layer does, and the worst slack through a changed net is
+0.296 ns for setup at the slow corner and +0.246 ns for hold at the fast corner. The picture of the
change is byte for byte runs/layout_change.png.

Not checked
-----------

- The proof covers the sequencer alone, from any register state, so it also covers states that the
  block never reaches; it does not show that the ports can make the two meet, which they cannot.
- ATPG: the new register is on chain 1 through a multiplexer of spare gates, which check-scan shifts
  through, but no test patterns were generated.
- Capture through that multiplexer with ``scan_en`` low is covered by equivalence, which compares with
  ``scan_en`` = 0, and not by the scan check.
