# worst setup and hold slack through each net that a metal-only change touched, in the functional
# mode at both corners, on a final database and its extraction
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
set ::clock_tree_built 1
set build $::env(ECO_PATHS_BUILD)
load_stage final
read_tree_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]

# the corner SPEFs are written beside the report, so that the build folder is only read
file mkdir [file dirname $::env(ECO_PATHS_REPORT)]
set spef [file dirname $::env(ECO_PATHS_REPORT)]/[file tail $build].spef
file copy -force $build/final.spef $spef
dict for {corner scaled} [write_corner_spefs $spef] {
    read_spef -corner $corner $scaled
}

proc worst_through {net scene delay} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -scenes $scene]
    if {![llength $paths]} {
        return -
    }
    return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set source [open $::env(ECO_PATHS_NETS)]
set names [lsearch -all -inline -not [split [read $source] \n] ""]
close $source
set report [open $::env(ECO_PATHS_REPORT) w]
puts $report [format "%-32s %10s %10s %10s %10s" net setup_slow setup_fast hold_slow hold_fast]
foreach name $names {
    # database names escape the brackets, the timer's do not
    set timer_name [string map {\\[ [ \\] ]} $name]
    if {[$block findNet $name] eq "NULL"} {
        puts $report [format "%-32s %10s %10s %10s %10s" $timer_name - - - -]
        continue
    }
    set row [list $timer_name]
    foreach {scene delay} {slow max fast max slow min fast min} {
        lappend row [worst_through $timer_name $scene $delay]
    }
    puts $report [format "%-32s %10s %10s %10s %10s" {*}$row]
}
close $report
