Run r22: release 1.2's layout timed at the 153.6 MHz grade
=========================================================

Release 1.2's routed database (run r21, commit 6703d28) was timed at the 153.6 MHz grade's core clock
period of 6.510 ns, on sign-off's extracted parasitics of r21, with the functional constraints of the
grade (constraints/func_153p6mhz.sdc) and the shift constraints unchanged. ``flow/grade_timing.tcl``
loads one corner at a time and writes the worst setup and hold slack of every endpoint, and
``flow/grade_table.py`` counts the failing endpoints by the class of their worst path. The same
scripts on the 138.24 MHz constraints give sign-off's r21 figures exactly (setup +0.045, +2.225 and
+2.597 ns, hold +0.172, +0.090 and +0.053 ns, shift +23.809 ns and hold +0.051 ns), and
``signoff run signoff/gimpo_rake_153p6mhz.toml --only lock,design,timing,clocks`` on r21's files gave
the same worst path and count (``884 of 23387 endpoints miss, by 140 ns in all``).

At 6.510 ns only the slow corner misses. Typical and fast setup stay positive (+1.501 and +1.873 ns),
hold does not depend on the period (+0.172, +0.090 and +0.053 ns), and the shift mode is unchanged.
The 884 failing endpoints are exactly those with less than 0.724 ns of slack at 7.234 ns.

Failing endpoints at the slow corner
------------------------------------

Each endpoint is counted once, in the class of its worst path and under the unit of its endpoint
(a memory wrapper's pin registers under the wrapper). "total" is the sum of the negative slacks. A
class without a failing endpoint shows its worst slack.

::

  func, 6.510 ns, slow setup: 884 endpoints below +0.000 ns of 34742
    path class                             unit (endpoint)   count    worst     total
    acc_loop                               all                   0   +0.446    +0.000
    SRAM read                              all                   0   +0.617    +0.000
    macro input                            all                   0   +2.357    +0.000
    port                                   all                   0   +0.855    +0.000
    clock gate enable                      all                  12   -0.660    -2.033
                                           u_seq                 3   -0.660    -1.145
                                           finger 0.2            2   -0.206    -0.276
                                           u_regs                5   -0.195    -0.398
                                           u_pilot               1   -0.141    -0.141
                                           u_timing_0            1   -0.073    -0.073
    register to register, within a unit    all                 541   -0.679   -59.810
                                           u_pilot              33   -0.679   -10.345
                                           u_regs               16   -0.590    -6.080
                                           u_comb_0             42   -0.569   -11.268
                                           u_seq                 2   -0.529    -0.937
                                           u_acc               390   -0.493   -22.591
                                           u_step                5   -0.491    -1.702
                                           u_comb_1             35   -0.473    -4.670
                                           finger 0.2            5   -0.305    -0.958
                                           finger 0.0            1   -0.218    -0.218
                                           u_timing_1            7   -0.194    -0.599
                                           finger 0.1            2   -0.168    -0.191
                                           u_timing_0            2   -0.168    -0.229
                                           finger 1.0            1   -0.023    -0.023
    register to register, across units     all                 331   -0.650   -78.130
                                           u_acc                81   -0.650   -18.595
                                           u_bank_0_0           61   -0.614   -24.376
                                           u_comb_0             15   -0.585    -5.389
                                           u_bank_1_0            8   -0.532    -2.401
                                           u_comb_1             12   -0.521    -2.969
                                           u_seq                16   -0.515    -3.831
                                           u_pilot              20   -0.499    -4.002
                                           finger 0.1           10   -0.492    -2.241
                                           finger 0.2           19   -0.344    -3.295
                                           finger 1.0           15   -0.297    -2.179
                                           u_bank_0_1           33   -0.290    -3.985
                                           finger 0.0           14   -0.223    -1.852
                                           finger 1.1            8   -0.199    -1.274
                                           u_timing_0            5   -0.195    -0.621
                                           u_scch_0              9   -0.167    -0.889
                                           finger 1.2            2   -0.064    -0.127
                                           u_bank_1_1            3   -0.063    -0.106
    startpoint register (bits merged)                       count    worst
    u_acc.select_q_low                                        217   -0.452
    u_acc.select_i_low                                        173   -0.493
    u_comb_0.slot_a                                           152   -0.660
    u_smp.line_lane                                            68   -0.492
    u_step.bus_state                                           20   -0.499
    u_comb_1.tick                                              17   -0.473
    u_comb_0.state                                             16   -0.569
    u_comb_1.read_code                                         16   -0.448
    u_comb_1.state                                             15   -0.457
    u_pilot.threshold                                          13   -0.526
    u_regs.finger_index                                        12   -0.590
    u_comb_0.factor_a                                          12   -0.411
  

Clock skew in the failing paths
-------------------------------

The launch clock of most failing paths arrives well after the capture clock. The skew below is
OpenSTA's clock skew of each endpoint's worst path (launch arrival less capture arrival, with the
derates). With the positive skew taken out, 795 of the 884 endpoints would pass.

::

    path class                             failing  mean skew  pass at zero skew  worst at zero skew
    clock gate enable                           12     +1.283                 12              +0.630
    register to register, within a unit        541     +0.836                522              -0.352
    register to register, across units         331     +0.498                261              -0.532

The core clock's arrivals at the 11,086 registers spread from 2.752 to 4.122 ns at the slow corner
(final.clock.rpt of r21). The registers fall in two groups: those whose clock gate or leaf buffer the
flow moved up the tree to meet the mean (mean 3.12 ns), and the free registers below the nets that
those moves loaded. Three nets took 65, 120 and 43 loads, and the flow then split them under buffers
in two levels, which made the free registers below them 0.4 to 0.8 ns late (mean 3.76 ns, up to
4.12 ns). The accumulator file's branch sits at 3.48 ns.

What stays at zero skew
-----------------------

These paths have too much logic or wire for 6.510 ns even with the skew taken out (zero-skew slack
under +0.2 ns, from the same files):

::

    13 zero-skew -0.532 now -0.532  u_step.sweep_count[] -> u_bank_1_0.wdata_q[]
     1 zero-skew -0.401 now -0.649  u_comb_0.slot_a -> u_acc.write_group[]
     7 zero-skew -0.357 now -0.521  g_cell[].g_finger[].u_finger.symbol_done[] -> u_comb_1.finger_row[]
    13 zero-skew -0.352 now -0.526  u_pilot.threshold[] -> u_pilot.product[]
    32 zero-skew -0.329 now -0.614  u_comb_0.slot_a -> u_bank_0_0.wmask_q[]
     8 zero-skew -0.298 now -0.489  u_comb_0.slot_a -> u_bank_0_0.addr_q[]
    16 zero-skew -0.156 now -0.477  u_comb_0.slot_a -> u_bank_0_0.wdata_q[]
     1 zero-skew -0.152 now -0.208  u_comb_0.slot_a -> u_bank_0_0.write_q
     5 zero-skew -0.151 now -0.679  u_pilot.increment[] -> u_pilot.sum_total[]
    10 zero-skew -0.139 now -0.411  u_comb_0.factor_a[] -> u_comb_0.part_a[]
     1 zero-skew -0.122 now -0.399  u_comb_0.product_b[] -> u_comb_0.combined[]
     1 zero-skew -0.115 now -0.420  u_comb_0.slot_a -> u_comb_0.mem_done
     9 zero-skew -0.095 now -0.585  g_cell[].g_finger[].u_finger.symbol_done[] -> u_comb_0.finger_row[]
     3 zero-skew -0.061 now -0.515  u_comb_0.slot_a -> u_seq.settle[]
     2 zero-skew -0.041 now -0.499  u_comb_0.slot_a -> u_seq.engine_phase[]
     7 zero-skew -0.039 now -0.650  u_comb_0.slot_a -> u_acc.select_i_high[]
     7 zero-skew -0.038 now -0.393  u_comb_0.slot_a -> u_acc.select_q_high[]
     7 zero-skew -0.038 now -0.394  u_comb_0.slot_a -> u_acc.select_q_low[]
     7 zero-skew -0.031 now -0.270  u_comb_0.slot_a -> u_acc.select_i_low[]
     6 zero-skew -0.028 now -0.569  u_comb_0.state[] -> u_comb_0.read_code[]
     3 zero-skew -0.028 now -0.491  u_step.serve[] -> u_step.emit_total[]
     3 zero-skew +0.003 now -0.236  u_comb_1.product_b[] -> u_comb_1.combined[]
     2 zero-skew +0.027 now -0.091  u_comb_0.slot_a -> u_acc.g_entry[].u_gate.enable
     2 zero-skew +0.038 now -0.414  u_regs.item[] -> u_regs.hs_rdata[]
     1 zero-skew +0.061 now -0.152  u_comb_0.estimate_q[] -> u_comb_0.part_b[]
     1 zero-skew +0.079 now -0.248  u_step.serve[] -> u_step.u_tpc_round.negative
     5 zero-skew +0.082 now -0.252  u_comb_0.factor_b[] -> u_comb_0.part_b[]
    24 zero-skew +0.105 now -0.290  u_comb_0.slot_a -> u_bank_0_1.wmask_q[]
     3 zero-skew +0.112 now -0.203  u_pilot.square_low[] -> u_pilot.partial_low[]
     1 zero-skew +0.118 now -0.240  u_comb_1.factor_b[] -> u_comb_1.part_b[]
     1 zero-skew +0.123 now +0.050  u_timing_1.chip[] -> u_seq.awaited
     4 zero-skew +0.123 now -0.195  g_cell[].g_finger[].u_finger.active -> u_timing_0.largest[]
     3 zero-skew +0.129 now -0.590  u_regs.finger_index[] -> u_regs.hs_rdata[]
     1 zero-skew +0.130 now -0.613  u_pilot.slot_valid[] -> u_pilot.job_operand[]
     2 zero-skew +0.178 now -0.434  u_comb_1.tick[] -> u_acc.select_q_high[]
     6 zero-skew +0.181 now -0.120  u_comb_1.pair_q[] -> u_comb_1.new_sum[]
     2 zero-skew +0.181 now -0.456  u_comb_1.tick[] -> u_acc.select_i_high[]

The accumulator loop's input registers
--------------------------------------

The table above counts a path as ``acc_loop`` only from entry to entry, as the release 1.2
constraints group it. The loop is launched by the read selects, write flags and addends as well,
which sit on the free tree, later than the entries (design review, Release 1.3 review, SR-2). With
those registers counted as launch points, ``flow/grade_table.py`` on the same file gives::

  acc_loop                               all                 374   -0.194   -19.226
                                         u_acc               374   -0.194   -19.226

These 374 endpoints move out of "register to register within a unit". The worst is
``u_acc.select_q_low[21]`` to ``u_acc.g_entry[34].entry_q[13]``, whose select register's clock
arrives at 4.10 ns against 3.48 ns at the entry.
