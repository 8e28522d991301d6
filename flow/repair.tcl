source $::env(FLOW_DIR)/setup.tcl
load_stage 5_global_place
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

# electrical repair
repair_design

# setup repair
# hold waits for the clock tree, since ideal clocks would have it repaired against the wrong skew
repair_timing -setup -repair_tns 100 -max_utilization $::env(FLOW_MAX_UTILIZATION)

write_db $build/6_repair.odb
report_stage 6_repair
