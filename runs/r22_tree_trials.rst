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
