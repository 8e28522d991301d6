Run r27: the first layout run of release 1.4
============================================

Run r27 is ``make signoff THREADS=8 SIGNOFF_JOBS=7`` in a clean clone of commit 9032758, the first
commit with all four functional mends of release 1.4 in the RTL, with an empty build folder. A
first start from commit d417ea1 stopped at the floorplan check (``miss: utilization is 57.12%,
outside 51.0 to 56.5%``): the mends add 345 flip-flops and about 3,000 cells on the frozen outline,
and commit 9032758 gives the check a 1.0-point allowance for them. Synthesis, the floorplan and the
stages to the clock tree then ran once.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Count (flow synthesis, FINGERS = 3)
     - Release 1.3 (r25)
     - Release 1.4 (r27)
   * - Standard cells
     - 49,665
     - 52,742
   * - Logic cells
     - 47,559
     - 50,596
   * - Flip-flops
     - 11,971
     - 12,316
   * - Clock gates (``sg13g2_slgcp_1``)
     - 348
     - 364
   * - Starting utilization on the frozen outline
     - 55.44%
     - 57.12%

Global routing
--------------

After the clock stage the setup repair on placement estimates left -0.032 ns at 6.510 ns. At global
routing the first setup repair reached +0.078 ns with one endpoint failing, and the stage then
removed eight rebuffer strings of three or more cells (27 cells), as it has done since run r24b. The
repair after the removal may only size and swap pins (``-skip_buffering``), and it started from
-1.424 ns and ended at -0.791 ns, with 163 endpoints failing. The stage report at the slow corner
(6.510 ns)::

  slow     setup      clk         -0.796    -23.437
  slow     setup      acc_loop      0.388      0.000
  fast     hold       all          0.100      0.000

The worst endpoints are the cell timing's frontier chip (``u_timing_0.phi_chip[15]``, -0.80 ns),
the fingers' transform sums and the sequencer's consume flags. The worst path starts at the step
control's step tag and reaches the cell timing through a compare that an ``sg13g2_xor2_1`` drives onto
a net of 0.123 pF at a 1.59 ns slew (read from r27's stage database with the routing estimates,
slow corner; fanout, capacitance in pF, slew, delay and arrival in ns)::

                     0.096    0.000    3.358 ^ u_step.step_tag[1]$_DFFE_PN1P_/CLK (sg13g2_sdfrbpq_2)
       8    0.040    0.168    0.498    3.856 ^ u_step.step_tag[1]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_2)
       2    0.017    0.258    0.297    4.153 ^ _43937_/Y (sg13g2_xnor2_1)
       8    0.123    1.591    1.391    5.545 ^ _43938_/X (sg13g2_xor2_1)
       3    0.106    0.153    0.512    6.057 ^ place13087/X (sg13g2_buf_8)
       7    0.067    0.053    0.251    6.308 ^ place13085/X (sg13g2_buf_16)
       7    0.053    0.042    0.129    6.437 ^ place13084/X (sg13g2_buf_16)
       2    0.013    0.100    0.296    6.733 v _50432_/X (sg13g2_mux2_1)

The removed string had been that net's only drive, and sizing could not make up for it. r27 was
stopped in detailed routing. Commit 5e3e30e lets the repair after the removal buffer again. A first
trial that repaired slews and capacitances after the removal instead inserted one buffer on six nets
and still ended at -0.791 ns. The second, with the committed change, ran the stage again on r27's
clock-stage database at eight threads:

.. list-table::
   :header-rows: 1

   * - Global routing, 6.510 ns
     - r27
     - r27 stage with 5e3e30e
   * - Repair after the string removal
     - -1.424 to -0.791 ns, 163 endpoints
     - to +0.101 ns, none failing (27 buffers inserted, 3 cells sized)
   * - Setup slow, stage report
     - -0.796 ns, TNS -23.437 ns
     - +0.102 ns, TNS 0
   * - acc_loop slow
     - +0.388 ns
     - +0.388 ns
   * - Hold slow / fast
     - +0.239 / +0.100 ns
     - +0.239 / +0.100 ns
   * - Overflow
     - 0
     - 0

Not run on release 1.4: detailed routing, the ECO stages, the final database and views, the own
checks of the layout and the sign-off of either grade. runs/signoff.csv still holds release 1.3's
figures, against which release 1.4's cell count alone differs by 6%.
