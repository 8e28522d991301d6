# port timing of the flat block (openroad) or of its timing model in a one-instance wrapper (sta),
# for the checks of the hand-off views, at one corner or at both in one session
set corners $::env(VIEW_CORNER)
set several [expr {[llength $corners] > 1}]
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(FLOW_THREADS)
}

if {$::env(VIEW_DESIGN) eq "flat"} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {$several ? [list -corner $corner] : {}}]
        set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
        set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
        read_liberty {*}$option $platform/lib/sg13g2_stdcell_$suffix.lib
        foreach macro $::env(FLOW_MACROS) {
            set library $platform/lib/${macro}_$macro_suffix.lib
            if {![file exists $library]} {
                set library $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
            }
            read_liberty {*}$option $library
        }
    }
    read_db $::env(FLOW_BUILD)/final.odb
    foreach corner $corners {
        read_spef {*}[expr {$several ? [list -corner $corner] : {}}] $::env(FLOW_BUILD)/final_$corner.spef
    }
} else {
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_WRAPPER)
    link_design $::env(VIEW_WRAPPER_TOP)
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set report [open $::env(VIEW_REPORT) w]

proc worst {corner args} {
    global several
    set scene [expr {$several ? [list -scenes $corner] : {}}]
    set slack ""
    foreach path [find_timing_paths {*}$args {*}$scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set value [sta::time_sta_ui [$path slack]]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc figure {args} {
    global report
    puts $report [join $args " "]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } elseif {[get_property $port direction] eq "output"} {
        lappend outputs $port
    }
}

foreach corner $corners {
    if {$::env(VIEW_ZERO_DELAYS)} {
        # every port against each clock in turn, with no external delay, so that each slack is the
        # block's own margin at the port
        foreach clock [all_clocks] {
            set name [get_full_name $clock]
            set_input_delay 0.0 -clock $clock $inputs
            set_output_delay 0.0 -clock $clock $outputs
            foreach port $inputs {
                foreach {check delay} {setup max hold min} {
                    set slack [worst $corner -from $port -to $clock -path_delay $delay]
                    if {$slack ne ""} {
                        figure $corner arc [get_full_name $port] $name $check $slack
                    }
                }
            }
            foreach port $outputs {
                foreach {check delay} {output_max max output_min min} {
                    set slack [worst $corner -from $clock -to $port -path_delay $delay]
                    if {$slack ne ""} {
                        figure $corner arc [get_full_name $port] $name $check $slack
                    }
                }
            }
            unset_input_delay -clock $clock $inputs
            unset_output_delay -clock $clock $outputs

            # insertion delay, with what the model keeps inside the block
            sta::redirect_string_begin
            report_clock_latency -clock $clock -include_internal_latency -digits 4
            set text [sta::redirect_string_end]
            if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
                figure $corner latency $name min $early
                figure $corner latency $name max $late
            }
        }
    } else {
        # the constraints as they stand
        set scene [expr {$several ? [list -scene $corner] : {}}]
        foreach {check delay} {setup max hold min} {
            figure $corner wns $check [worst_slack -$delay {*}$scene]
            figure $corner tns $check [total_negative_slack -$delay {*}$scene]
            foreach port $inputs {
                set slack [worst $corner -from $port -path_delay $delay]
                if {$slack ne ""} {
                    figure $corner port [get_full_name $port] $check $slack
                }
            }
            foreach port $outputs {
                set slack [worst $corner -to $port -path_delay $delay]
                if {$slack ne ""} {
                    figure $corner port [get_full_name $port] $check $slack
                }
            }
        }
    }
}
close $report
