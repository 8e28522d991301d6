source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/spare.tcl
load_stage 6_repair

# spare cells
insert_spare_cells

# detailed placement
join_accumulator_region
detailed_placement
optimize_mirroring

# setup repair on the legal placement
# legalization moves cells away from the places that the first repair timed, so the repair runs
# once more, by sizing and pin swaps only, and the cells that it sizes are legalized again. Left free
# to buffer here it strung twenty rebuffer cells in a row onto one side path of the accumulator loop.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering -max_utilization $::env(FLOW_MAX_UTILIZATION)
join_accumulator_region
detailed_placement
check_placement -verbose

# the file's fence ends with placement, since the tree, hold and ECO buffers that later stages put
# among its cells belong to no group and legalization would push them out of it
release_accumulator_region

write_db $build/7_detail_place.odb
check_constrained
estimate_parasitics -placement
report_stage 7_detail_place
