Trials t1 to t5: the flow at 6.510 ns, judged at global routing
===============================================================

Each trial ran the flow from synthesis to global routing at eight threads on the 153.6 MHz grade's
constraints, in a clean clone of main. Figures are the flow's stage reports (``8_cts.rpt``,
``9_global_route.rpt`` and their ``.clock.rpt``), slow corner, setup. At the tree stage the parasitics
are placement estimates, and at global routing they come from the global routes, which read about
0.7 ns worse than the routed layout does (r21: -0.763 ns at global routing, +0.045 ns signed off, at
7.234 ns).

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL, tree
     - Tree stage WNS, TNS (ns)
     - Tree stage skew (ns)
     - Global route WNS, TNS (ns)
     - Global route skew, mean (ns)
     - acc_loop at global route (ns)
   * - r21 (7.234 ns)
     - release 1.2, release 1.2 tree
     - +0.073, 0
     - 1.073
     - -0.763, -29.3
     - 1.369, 3.423
     - +1.049
   * - t1
     - release 1.2, release 1.2 tree
     - -0.074, -1.98
     - 0.939
     - -0.787, -111.3
     - 1.351, 3.441
     - +0.346
   * - t2
     - release 1.2, tap buffers
     - -0.039, -0.17
     - 0.821
     - -0.809, -87.6
     - 0.990, 3.288
     - +0.538
   * - t5
     - pilot unit, combiners and step control of release 1.3, tap buffers
     - -0.034, -0.15
     - 0.764
     - -0.800, -74.8
     - 0.917, 3.296
     - +0.534

t1 is release 1.2 built for the new grade. Its skew at global routing is that of r21, and its failing
total four times r21's. t2 hangs each late clock gate or leaf below a tap buffer on the net it
chooses instead of on the net itself (Gimpo-RAKE specification, Release 1.3 tree). The core skew at
global routing falls by 0.36 ns and the mean arrival by 0.15 ns, and the failing total by a fifth.
t5 adds the first RTL changes. Its worst path at global routing is a clock gate enable of the cell
timing (``u_step.open_steps[0]`` to ``u_timing_0.u_gate_phi_frame``, -0.800 ns), which the register
file, sample buffer, finger and cell timing changes, merged after t5 was started, shorten.

Two trials were stopped and are not in the table:

* t3 let a net take tap buffers only up to four loads. The tree stage's skew before repair was
  0.984 ns against t2's 0.821 ns, because the nodes that found no room stayed late, and the trial was
  stopped in the tree stage.
* t4 balanced the skew once more at global routing, on the routes' own parasitics, from t2's tree.
  Of 341 late nodes the first round moved 138 and the second 74 of 351, since a node one level late
  gains nothing from a tap buffer of 0.2 ns. The stage then stopped in repair_design after the
  incremental routes (``[ERROR EST-0104] inconsistent parasitics state``). The step was not kept.

In every trial the skew grows by 0.15 to 0.4 ns from the tree stage to global routing, where the
clock's routes replace the placement estimates. The specification's allowance of 0.5 ns is not met
by these trees. The deciding figures are those of the routed layout, in run r23.

Trials t6 to t9, after r23's placement
--------------------------------------

t6 and t8 reran the tree stage and global routing on r23's placement (same RTL as r23). t9 ran the
whole flow to the routed layout on the RTL with the pilot unit's and combiners' second rounds of
changes. The routed figures are from ``flow/grade_timing.tcl`` on ``10_detail_route.odb`` with the
first ECO stage's extracted parasitics, before any ECO round.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage skew (ns)
     - Global route WNS, TNS (ns), skew (ns)
     - Routed before the ECO: failing endpoints, WNS, TNS (ns)
   * - r23
     - tap buffers (t2's tree)
     - 0.886
     - -0.747, -98.8, 1.163
     - 56, -0.766, -12.7
   * - t6
     - the loop's input registers on the file's branch
     - 0.886
     - -0.784, -112.7, 1.143
     - not routed
   * - t8
     - t6, with the skew target the free registers' mean at each round
     - 0.793
     - -0.930, -139.3, 1.042
     - not routed
   * - t9
     - t8, with the logic outside the loop mapped for delay at 3.5 ns, on newer RTL
     - 0.923
     - -0.601, -22.3, 1.064
     - 22, -0.866, -4.5

In t6 the tree stage placed the loop's input registers on 28 leaves below the file's branch (217
registers). In t8 the free registers' mean moved from 2.892 to 3.144 ns in the first round, as the tap
buffers loaded the nets above them, and the second round, measured against the new mean, moved 134
nodes where t6's moved 714. In t9 every path within a unit passes routed before the ECO rounds, and
the 22 failing endpoints are cross-die paths to the far banks and the accumulator file that the RTL
has since registered or copied (runs/r23_first_grade_run.rst). t9's synthesis has 49,241 cells against
47,127 with the stock mapping (+4.5%), and its starting utilization is 55.32% on the frozen outline.
t7 estimated the clock wires on Metal3 in place of Metal5 at the tree stage; the tree stage's skew
rose to 2.54 ns and the trial was stopped.
