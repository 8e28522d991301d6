r11 and r12: the closing runs from an empty build folder, and the release run
=============================================================================

RTL commit a457257 (FINGERS 3, unchanged). The closure had to pass ``make signoff`` on the files of
one commit, started from an empty build folder, since r09 and r10 each reused an earlier build folder
for some stages. r11 was the first such run and was cut off by the end of a session, then taken up
at a later commit with equal stage inputs; r12 is the same command at one commit in one pass, and is
the run of release 1.0.

r11
---

- ``make signoff THREADS=8 SIGNOFF_JOBS=14`` in a clean clone of commit 3aea1ca with an empty build
  folder, started on 2026-12-22 at 02:38 UTC. Synthesis to ``14_eco.odb`` ran through make in that
  clone (synthesis 02:39, global placement 02:50, tree 03:01, global route 03:12, detailed route
  04:10, timing rounds 04:56 and 05:15, electrical rounds 05:49 and 06:11).
- The session ended at 06:14 with the final stage running; its partial database was deleted.
- The clone was brought to commit 430ab46, whose stage inputs (RTL, synthesis and flow scripts,
  flow/flow.mk, constraints) are those of 3aea1ca: ``git diff 3aea1ca 430ab46`` touches only
  README.md, doc/ and runs/. ``make signoff`` was started again at 06:44; every stamp held its digest,
  so make began at the final stage (06:51), then the GDS (06:55), the views (07:00) and the own
  checks and the sign-off run side by side (07:00 to 08:28).

Compared with r09 and r10 by ``cmp``:

.. code-block:: text

   synth.v, 10_detail_route.odb, 11_eco.odb, 12_eco.odb       byte for byte those of r09
   13_eco.odb, 14_eco.odb, final.odb, final.def, final.v,
   final.rpt, views: LEF, netlists, Liberty at both corners,
   SDC of both modes, pin order                               byte for byte those of r10
   final.gds, views/gimpo_rake.gds, SPEF (flow and views)     equal to r10's but for time stamps
                                                              (GDS structure dates, SPEF *DATE line)

Its sign-off run (``-j 14``, 88 minutes, DRC 5,329 s) printed
``SIGNOFF PASS gimpo_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, and
the own checks all passed. ``signoff run --record`` on the checks that give the figures (lock,
design, bench, size, placement, routing, power, corners, parasitics, slack, constrained, exceptions,
goals), from the project's checkout with ``lock`` passing, wrote runs/signoff.csv byte for byte as
recorded from r10. A release run on r11's files printed SIGNOFF PASS with 30 checks passed. r11's
build folder was lost with the machine between sessions, so its excerpts were not kept; r12 below
gives the same lines.

r12
---

``make signoff THREADS=8 SIGNOFF_JOBS=14`` in a clean clone of commit 430ab46 with an empty build
folder, on 2026-12-22, in one pass:

.. code-block:: text

   synthesis 11:39   floorplan and scan 11:40   global placement 11:44   repair 11:45
   detailed placement 11:46   tree 11:51   global route 11:57   detailed route 12:22
   timing rounds 12:41, 12:49   electrical rounds 13:03, 13:11   final 13:12   GDS 13:14
   views 13:15   own checks and sign-off run 13:16 to 13:51

Sign-off (``signoff run signoff/gimpo_rake.toml -j 14``, build/signoff/gimpo_rake, 35 minutes, DRC
the longest at 2,096 s, all 862 of the kit's rules) printed::

   SIGNOFF PASS gimpo_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its lines are in runs/r12_signoff.txt; they are r11's line for line but for the seconds and the
order in which checks ended. ``lock`` had nothing to compare in the clean clone, which has no locked
limits beside it; it passes in the release run below. ``record`` passed 17 of 17 items against
runs/signoff.csv. The figures, equal to r11's and r10's:

.. code-block:: text

   setup, functional, slow / typical / fast    +0.0536 / +2.007 / +2.443 ns
   setup, shift, slow                          +23.697 ns
   hold, functional, slow / typical / fast     +0.232 / +0.147 / +0.065 ns
   hold, shift, slow / typical / fast          +0.263 / +0.147 / +0.065 ns
   core clock mean arrival (slow)              2.684 ns
   power (typical, workload)                   103.2 mW, 53.1 mW of it in the clock
   IR drop                                     0.234% (2.81 mV)
   electrical                                  19 of 19 items, no slew, capacitance or fanout miss
   LVS                                         pass (11 of 11 items)
   DRC                                         0 errors (3 of 3 items)
   synthesized cells, placed cells             49,127 and 62,608
   cell area, wire length                      1,327,678 um2, 4,563,443 um

The worst paths of each group are in runs/r12_worst_paths.txt (runs/excerpt_paths.py on r12's
sign-off reports); they are r11's and r10's paths with the same slacks. ``make picture-routed`` on
r12's GDS gave runs/layout_routed.png (drawn from r10's) byte for byte. r12's databases could not be
compared with r11's by ``cmp``: r11's build folder was lost between sessions. runs/r12_digests.txt
holds the SHA-256 of r12's databases and views, so that a later run can be compared with it.

``make own-checks``, run by ``make signoff`` beside the sign-off run, ended with "own checks: all
passed": check-outline and its -bad target, check-final (``acc_loop`` +0.869 ns slow and +4.711 ns
fast on the flow's SPEF, +0.394 and +0.126 ns hold), check-final-bad, check-scan (9 chains, 11,133
flip-flops) and check-scan-bad, check-reset-x and check-reset-x-bad, check-views with its four -bad
targets (Liberty port arcs within 0.5 ps of the flat block's at the slow corner and 0.4 ps at the
fast one; each Liberty view is written in an OpenROAD session that loads only its own corner).

Release run
-----------

``signoff run signoff/gimpo_rake.toml --release -j 7 --out build/signoff/release`` from the
project's checkout, with build/ linked to r12's build folder (so that ``lock`` compares the project's
limits with the locked ones), on 2026-12-22 from 14:04 to 14:18 UTC, printed::

   SIGNOFF PASS gimpo_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed 2 of 2 items and ``record`` 17 of 17. Its lines are in
runs/r12_release_signoff.txt; its figures line is r12's. In a release the tool runs fewer DRC rules:
its note reads "the kit's extra rules were not run: this is a release of over 10,000 cells", and its
reports hold 590 rule categories (main, front-end and well rules), all with no error, against the
862 of r12's sign-off run, which also found none. The memories are black boxes in DRC and LVS and
density is not checked, in both runs, as their notes say.

The files of release 1.0 are those of commit 430ab46's flow inputs, built by r12; the commit tagged
``v1.0`` adds only these records and the README and notes that cite them.

CI, ``.ci/run`` on a clean clone of commit 430ab46 with an empty HOME, passed on the same day:
"ci: 9 passed, 0 failed" (model tests, case check, bench, coverage, mutants, placement, floorplan
check and its failing demonstration, early sign-off), about 11 minutes.
