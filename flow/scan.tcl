source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan

# scan flip-flops
# replacement runs before the power grid, since scan_replace on a database with the grid crashes
scan_replace

# the replaced flip-flops are new instances, so the constraints are read again to find them
read_constraints

write_db $build/3_scan.odb
report_stage 3_scan
