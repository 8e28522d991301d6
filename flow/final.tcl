source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_FINAL_START)
read_tree_constraints

# names
# the clock stage names each net of its own after the buffer that drives it, and a Verilog netlist
# keeps instances and nets in one name space, so those nets take a suffix
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "$renamed nets renamed"

# the database, DEF and netlist are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# parasitics and timing on the extracted layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
# the extraction leaves its parasitics on its own corner, and the timing corners read none of them
# (run r06: the stage report read -0.063 ns where sign-off read -5.67 ns on the same layout), so the
# stage report times the SPEF, scaled and read at each corner
dict for {corner spef} [write_corner_spefs $build/final.spef] {
    read_spef -corner $corner $spef
}
report_stage final
report_clocks $build/final.clock.rpt
report_branches $build/final.branches.rpt
