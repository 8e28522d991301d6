# clock arrival at the registers and the macros
# the late arrival at the slow corner and the early one at the fast corner, both with the derates,
# over every register clock pin of each clock, whatever level of the tree it hangs from
proc report_clocks {file} {
    set report [open $file w]
    puts $report [format "%-9s %-6s %9s %9s %9s %9s %9s" clock corner registers min_ns mean_ns max_ns skew_ns]
    set means {}
    foreach clock {clk ring_clk} {
        foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
            set values {}
            foreach pin [sta::all_registers -clock_pins] {
                if {[get_name $pin] eq "A_CLK"} {
                    continue
                }
                if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
                    continue
                }
                lappend values [get_property $pin $property]
            }
            if {![llength $values]} {
                error "no register clock pins found for $clock"
            }
            set minimum [tcl::mathfunc::min {*}$values]
            set maximum [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $clock $corner $mean
            puts $report [format "%-9s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $values] \
                              $minimum $mean $maximum [expr {$maximum - $minimum}]]
        }
    }
    puts $report ""
    puts $report [format "%-28s %-6s %10s %10s" macro corner arrival_ns lead_ns]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [get_pins "[$inst getName]/A_CLK"]
        foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
            set arrival [get_property $pin $property]
            puts $report [format "%-28s %-6s %10.3f %10.3f" [$inst getName] $corner $arrival \
                              [expr {[dict get $means clk $corner] - $arrival}]]
        }
    }

    # each wrapper's read capture registers against its macro's clock pin (later is more time for
    # the read), and its pin registers (later is less time for the macro's setup)
    puts $report ""
    puts $report [format "%-20s %-6s %12s %12s %12s %12s" wrapper corner capture_min capture_max pins_min pins_max]
    set wrappers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend wrappers [regsub {\.u_macro$} [$inst getName] {}]
        }
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set capture {}
        set pins {}
        foreach pin [sta::all_registers -clock_pins] {
            set name [get_full_name $pin]
            if {![regexp {^(u_[a-z_0-9]+)\.(rdata|req_q|write_q|addr_q|wdata_q|wmask_q)} $name -> wrapper kind]} {
                continue
            }
            if {$wrapper ni $wrappers} {
                continue
            }
            dict lappend [expr {$kind eq "rdata" ? "capture" : "pins"}] $wrapper [get_property $pin $property]
        }
        foreach wrapper $wrappers {
            set macro [get_property [get_pins "$wrapper.u_macro/A_CLK"] $property]
            if {![dict exists $capture $wrapper] || ![dict exists $pins $wrapper]} {
                error "no read capture or pin registers found for $wrapper"
            }
            set captured [dict get $capture $wrapper]
            set launched [dict get $pins $wrapper]
            puts $report [format "%-20s %-6s %12.3f %12.3f %12.3f %12.3f" $wrapper $corner \
                              [expr {[tcl::mathfunc::min {*}$captured] - $macro}] [expr {[tcl::mathfunc::max {*}$captured] - $macro}] \
                              [expr {[tcl::mathfunc::min {*}$launched] - $macro}] [expr {[tcl::mathfunc::max {*}$launched] - $macro}]]
        }
    }
    close $report
}

# constraints once the tree is built
# scan_en is held at a constant in every sign-off mode, so the flow times it only to have it buffered
# and keeps it at the ideal clock edge: counted from the mean register arrival, the enable's
# distribution to the ring node's flip-flops would read as a crossing of 9 ns
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_input_delay 0.0 -clock clk [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    # the scan inputs' hold, which the functional constraints leave out, binds in shift mode
    # (run r07: two misses there), so the flow repairs it as well
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    # so does the removal of a reset driven from its port while test_mode bypasses the
    # synchronizers (run r23: rst_n to u_rst_core.u_sync.stage2, -0.036 ns at the fast corner in
    # shift mode), so the reset ports arrive with the clock's edge and keep their removal checks
    unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
    set_propagated_clock [all_clocks]
}

# clock arrival by branch
# the trunk counts to the pins on its last net, the accumulator file's branch holds the registers
# below its entry gates, and the free tree every other core register
proc branch_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set registers $iterm 1
            }
        }
    }
    return $registers
}

proc branch_pins {} {
    set block [ord::get_db_block]
    set last -1
    foreach inst [$block getInsts] {
        if {[regexp {^clk_trunk_([0-9]+)$} [$inst getName] -> index] && $index > $last} {
            set last $index
            set trunk_end $inst
        }
    }
    set trunk {}
    if {$last >= 0} {
        foreach iterm [[[$trunk_end findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend trunk [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }

    set acc_registers {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] &&
            [string match $::env(FLOW_ACC_GATES) [$inst getName]]} {
            set acc_registers [dict merge $acc_registers [branch_registers [[$inst findITerm GCLK] getNet]]]
        }
    }

    set branches [dict create trunk $trunk accumulator {} macros {} free {} ring {}]
    foreach pin [sta::all_registers -clock_pins] {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {[get_name $pin] eq "A_CLK"} {
            dict lappend branches macros $pin
        } elseif {$clock eq "ring_clk"} {
            dict lappend branches ring $pin
        } elseif {[dict exists $acc_registers [sta::sta_to_db_pin $pin]]} {
            dict lappend branches accumulator $pin
        } else {
            dict lappend branches free $pin
        }
    }
    return $branches
}

proc report_branches {file} {
    set report [open $file w]
    puts $report [format "%-12s %-6s %6s %9s %9s %9s %9s %12s" branch corner pins min_ns mean_ns max_ns skew_ns below_trunk_ns]
    set branches [branch_pins]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set trunk_mean ""
        dict for {branch pins} $branches {
            if {![llength $pins]} {
                puts $report [format "%-12s %-6s %6d" $branch $corner 0]
                continue
            }
            set values {}
            foreach pin $pins {
                lappend values [get_property $pin $property]
            }
            set minimum [tcl::mathfunc::min {*}$values]
            set maximum [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            if {$branch eq "trunk"} {
                set trunk_mean $mean
            }
            set below -
            if {$branch ne "ring" && $trunk_mean ne ""} {
                set below [format %.3f [expr {$mean - $trunk_mean}]]
            }
            puts $report [format "%-12s %-6s %6d %9.3f %9.3f %9.3f %9.3f %12s" $branch $corner [llength $pins] \
                              $minimum $mean $maximum [expr {$maximum - $minimum}] $below]
        }
    }

    # clock network power at the slow corner, with the default activity on data nets
    set power [sta::design_power [sta::find_scene slow]]
    set total [lindex $power 3]
    set clock [lindex $power 15]
    puts $report ""
    puts $report [format "clock power %.2f mW of %.2f mW (%.1f%%) at the slow corner" \
                      [expr {$clock * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $clock / $total}]]
    close $report
}
