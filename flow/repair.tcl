source $::env(FLOW_DIR)/setup.tcl
load_stage 5_global_place

# tie cells
# one tie cell for each constant pin, placed beside it, in place of the single tie cell of each kind
# that synthesis shares across the die
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

# electrical repair
# slew and capacitance are repaired with margins, since routing and the antenna diodes add load
# after the last repair that can still buffer (r08: 13 combiner sums over 300 fF and 3 macro inputs
# over 0.595 ns of slew at sign-off)
repair_design -slew_margin $::env(FLOW_SLEW_MARGIN) -cap_margin $::env(FLOW_CAP_MARGIN)

# setup repair
# hold waits for the clock tree, since ideal clocks would have it repaired against the wrong skew
repair_timing -setup -repair_tns 100 -max_utilization $::env(FLOW_MAX_UTILIZATION)

write_db $build/6_repair.odb
report_stage 6_repair
