source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/spare.tcl
load_stage 6_repair

# spare cells
insert_spare_cells

# detailed placement
# the file's fence ends here, before legalization. Legalized with the fence and the cells inside it
# joined to it, release 1.2's netlist had the file's cells moved outward by 72 um at the median
# (against 3.6 um in release 1.0), and the loop read 5.4 ns worse; without the fence the cells moved
# 2.7 um on average and the loop kept +0.43 ns (run r16). The tree, hold and ECO buffers of later
# stages belong to no group either.
release_accumulator_region
detailed_placement
optimize_mirroring

# setup repair on the legal placement
# legalization moves cells away from the places that the first repair timed, so the repair runs
# once more, by sizing and pin swaps only, and the cells that it sizes are legalized again. Left free
# to buffer here it strung twenty rebuffer cells in a row onto one side path of the accumulator loop.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering -max_utilization $::env(FLOW_MAX_UTILIZATION)
detailed_placement
check_placement -verbose

write_db $build/7_detail_place.odb
check_constrained
estimate_parasitics -placement
report_stage 7_detail_place
