# every timing endpoint's worst setup and hold slack on a routed database, with one corner loaded
# (its Liberty and SPEF alone, as sign-off times a corner), for the speed-grade measurement table
# (runs/, made by flow/grade_table.py). Inputs: GRADE_DB, GRADE_SPEF, GRADE_SDC (one or more files),
# GRADE_CORNER (slow, typ or fast), GRADE_OUT (a TSV file)
set corner $::env(GRADE_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set_thread_count $::env(FLOW_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro $::env(FLOW_MACROS) {
    set library $platform/lib/${macro}_$macro_suffix.lib
    if {![file exists $library]} {
        set library $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
    }
    read_liberty $library
}
read_db $::env(GRADE_DB)
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(GRADE_SDC) {
    read_sdc $sdc
}

proc full {object} {
    if {$object eq "NULL" || $object eq ""} { return "-" }
    return [sta::get_full_name $object]
}

set out [open $::env(GRADE_OUT) w]
puts $out "check\tslack\tstart_clock\tend_clock\tstartpoint\tendpoint\tclock_skew\tcapture_latency"
set count 0
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                     -unique_paths_to_endpoint -sort_by_slack] {
        set slack [$end slack]
        if {$slack > 1e20 || $slack < -1e20} {
            continue
        }
        puts $out [join [list $check [format %.4f [sta::time_sta_ui $slack]] \
                             [full [sta::get_property $end startpoint_clock]] [full [$end target_clk]] \
                             [full [sta::get_property $end startpoint]] [full [$end pin]] \
                             [format %.4f [sta::time_sta_ui [$end clk_skew]]] \
                             [format %.4f [sta::time_sta_ui [$end target_clk_delay]]]] "\t"]
        incr count
    }
}
close $out
puts "grade_timing: $count endpoints written to $::env(GRADE_OUT)"
puts "grade_timing: worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
