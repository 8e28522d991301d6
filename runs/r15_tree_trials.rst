Run r15: clock tree trials for release 1.2
==========================================

Four trees were built on release 1.1's placement (the ``7_detail_place`` database of run r14's rebuild
of release 1.0, before any gating), each through the tree stage and global routing at three threads,
with this commit's flow less the step that buffers a gate's own output, which was added after the
trials and acts only on gates whose registers the builder leaves on the gate. Only the tree builder's buffers and the trunk changed between trials.
Clock power is the tree stage's own figure (``8_cts.branches.rpt``): the slow corner with every clock
net toggling at the clock's rate, gated branches included, so it compares trees, not workloads.
Insertion and skew are the project's report of every register clock pin at the slow corner after
global routing (``9_global_route.clock.rpt``); slack is the functional mode.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk stages
     - Leaf and tree buffers
     - Clock power (mW)
     - Mean insertion (ns)
     - Skew (ns)
     - Setup WNS / TNS at tree (ns)
     - Setup WNS / TNS at global route (ns)
     - Hold fast at global route (ns)
   * - T0 (release 1.1)
     - 6
     - ``buf_16`` / ``buf_16``
     - 44.04
     - 2.861
     - 0.493
     - -0.100 / -0.172
     - -0.919 / -42.18
     - +0.100
   * - T1
     - 6
     - ``buf_4`` / ``buf_8``
     - 21.61
     - 3.078
     - 0.523
     - -0.060 / -0.084
     - -0.942 / -44.66
     - +0.100
   * - T2
     - 2 (750 um apart)
     - ``buf_4`` / ``buf_8``
     - 21.53
     - 2.800
     - 0.523
     - -0.060 / -0.084
     - -1.331 / -47.53
     - +0.100
   * - T3
     - 6
     - ``buf_8`` / ``buf_8``
     - 27.23
     - 3.065
     - 0.713
     - -0.168 / -0.397
     - -1.003 / -45.13
     - +0.102

T0 reproduces release 1.0's global routing figures exactly (-0.919 / -42.175 ns), so the trials
differ by their trees alone. Leaves of ``sg13g2_buf_4`` under ``sg13g2_buf_8`` halve the clock power
of the tree (44.04 to 21.61 mW with every branch running) at 0.22 ns more insertion and 30 ps more
skew, and their slack at the tree stage is better than release 1.1's. At global routing T1 is within
0.02 ns of T0's worst slack and 2.5 ns of its total. ``buf_8`` leaves (T3) save less and spread the
skew to 0.713 ns.

The two-stage trunk of CR-4 (T2) cuts the mean insertion by 0.28 ns at the same power, but its worst
slack at global routing is 0.39 ns worse than T1's, on the path from the combiner's z_kind register to
a combining bank's write data, which T1 and T0 place with less delay. The trunk itself carries 0.17 mW
of clock power, so its stages matter for insertion and on-chip variation, not for power. Release 1.2
takes T1: ``FLOW_CTS_SINK_BUFFER`` = ``sg13g2_buf_4`` and ``FLOW_CTS_TREE_BUFFER`` = ``sg13g2_buf_8``
with the six-stage trunk. The two-stage trunk stays open (CR-4).

Not checked here: detailed routing and the ECO rounds of any trial, the workload power of any tree
(the sign-off power run of the closing run gives it), and the trees on release 1.2's gated netlist,
whose new gates get a buffer of their own below them (Gimpo-RAKE design review, release 1.2, PR-1).
