source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
set ::clock_tree_built 1
load_stage 9_global_route
read_tree_constraints

# detailed routing
detailed_route -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -save_guide_updates \
    -output_drc $build/10_route_drc.rpt -verbose 1

# antennas
# a net that still breaks the antenna rule after routing gets a diode and is routed again
set violations [check_antennas -report_file $build/10_antennas.rpt]
if {$violations > 0} {
    repair_antennas -ratio_margin 30 -iterations 5
    detailed_placement
    check_placement -verbose
    global_connect
    detailed_route -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -save_guide_updates \
        -output_drc $build/10_route_drc.rpt -verbose 1
    check_antennas -report_file $build/10_antennas.rpt
}

write_db $build/10_detail_route.odb
