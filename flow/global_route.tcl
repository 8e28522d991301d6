source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/rebuffer.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
set ::clock_tree_built 1
load_stage 8_cts
read_tree_constraints
set_corner_rc $::env(FLOW_CLOCK_RC_LAYER)

# routing resources
# Metal2 and Metal3 are kept lighter so that detailed routing has room at the pins. The clock's nets
# go on Metal4 and above, where TopMetal1 carries only vertical runs between its straps; Metal5 and
# TopMetal1 alone overflowed with the 2,557 nets of the tree
set_global_routing_layer_adjustment Metal2 $::env(FLOW_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(FLOW_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(FLOW_ADJUST_UPPER)
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock $::env(FLOW_CLOCK_LAYERS)

# a run that cannot clear its overflow in 50 rounds goes on with it, and the stage report gives the
# overflow, so that detailed routing is judged by it rather than the flow stopping
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/9_congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_stage 9_global_route_before_repair

# repair on the routed estimates
# the routed estimates put the cross-die paths up to 0.5 ns below the placement's (run r24a:
# -0.130 ns after the clock stage, -0.598 ns here over 144 endpoints), so setup is repaired here
# too, before detailed routing
global_route -start_incremental
repair_design -slew_margin $::env(FLOW_SLEW_MARGIN) -cap_margin $::env(FLOW_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 \
    -max_utilization $::env(FLOW_MAX_UTILIZATION)
# on the routed estimates a removed string can be the only drive of a long net (run r27: an
# sg13g2_xor2_1 left on 0.123 pF at a 1.59 ns slew, -0.80 ns, where sizing alone could not recover), so
# the repair after the removal may buffer again
if {[remove_rebuffer_chains 3]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 \
        -max_utilization $::env(FLOW_MAX_UTILIZATION)
}
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) \
    -max_utilization $::env(FLOW_MAX_UTILIZATION)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/9_congestion_repair.rpt

# antennas
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $build/9_antennas.rpt

# fill
# fill cells only, since the decap cells break the Metal1 spacing rule; placed before detailed
# routing they route clean
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/9_global_route.odb
check_constrained
estimate_parasitics -global_routing
report_stage 9_global_route
report_clocks $build/9_global_route.clock.rpt
