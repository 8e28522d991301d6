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
    set_propagated_clock [all_clocks]
}
