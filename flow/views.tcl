# hand-off timing view of the final layout, one corner for each session, since with both corners
# loaded the fast view would take the slow corner's clock-to-output delays
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set_thread_count $::env(FLOW_THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach macro $::env(FLOW_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef
file mkdir $build/views
write_timing_model -library_name gimpo_rake_$corner -cell_name $::env(FLOW_TOP) $build/views/$::env(FLOW_TOP)_$corner.lib
