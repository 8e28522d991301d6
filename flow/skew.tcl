proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc mid_x {box} {
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc mid_y {box} {
    return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}


proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
    return [get_property [pin_of $iterm] arrival_max_rise]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" &&
                  [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]}]
}

# the nets below a net through buffers, and the register clock pins on them
proc branch {net} {
    set nets {}
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer [$iterm getInst]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[is_register_clock $iterm]} {
                lappend registers $iterm
            }
        }
    }
    return [list $nets $registers]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc clock_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc gated_nets {} {
    set found {}
    foreach gate [clock_gates] {
        foreach net [lindex [branch [[$gate findITerm GCLK] getNet]] 0] {
            dict set found $net 1
        }
    }
    return $found
}

proc add_clock_buffer {name master_name x y input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [mid_x $box]}]
        set sum_y [expr {$sum_y + [mid_y $box]}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# groups of at most eight pins, by halving the set across its longer side
proc groups_of_eight {iterms} {
    if {[llength $iterms] <= 8} {
        return [list $iterms]
    }
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend keyed [list [mid_x $box] [mid_y $box] $iterm]
        lappend xs [mid_x $box]
        lappend ys [mid_y $box]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lsort -real -index [expr {$width >= $height ? 0 : 1}] $keyed]
    # the first half takes a multiple of eight, so that no group is left short
    set half [expr {8 * int(ceil([llength $iterms] / 16.0))}]
    set first {}
    set second {}
    foreach item [lrange $keyed 0 [expr {$half - 1}]] {
        lappend first [lindex $item 2]
    }
    foreach item [lrange $keyed $half end] {
        lappend second [lindex $item 2]
    }
    return [concat [groups_of_eight $first] [groups_of_eight $second]]
}

# groups of at most four pins, as the halves of groups of eight
proc groups_of_four {iterms} {
    set groups {}
    foreach group [groups_of_eight $iterms] {
        if {[llength $group] <= 4} {
            lappend groups $group
            continue
        }
        set keyed {}
        foreach iterm $group {
            set box [[$iterm getInst] getBBox]
            lappend keyed [list [mid_x $box] $iterm]
        }
        set keyed [lsort -real -index 0 $keyed]
        lappend groups [lmap item [lrange $keyed 0 3] {lindex $item 1}] [lmap item [lrange $keyed 4 end] {lindex $item 1}]
    }
    return $groups
}

proc remove_idle_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::block getInsts] {
            if {![is_buffer $inst]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
                continue
            }
            if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

proc legalize {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# the tree net, outside every gated branch and the project's own branches, whose arrival is
# nearest the target, with nets near the given point preferred among equals
proc choose_tap {target x y} {
    set gated [gated_nets]
    set best ""
    set best_cost ""
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $gated $net] ||
            [string match clk_acc* [$net getName]] || [string match clk_macro* [$net getName]] ||
            [string match clk_tap* [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            continue
        }
        set feeds_buffer 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set feeds_buffer 1
            }
        }
        if {!$feeds_buffer || [get_name [lindex [get_property [pin_of $driver] clocks] 0]] ne "clk"} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([mid_x $box] - $x) + abs([mid_y $box] - $y)}]
        set cost [expr {abs([arrival $driver] - $target) + 0.0002 * $distance}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

# moves a branch's root to the tree net that brings its registers' mean arrival to the target
proc hang_branch {root_iterm registers target} {
    set net [$root_iterm getNet]
    set driver [net_driver $net]
    set shift [expr {$target - [mean_arrival $registers]}]
    set box [[$root_iterm getInst] getBBox]
    set tap [choose_tap [expr {[arrival $driver] + $shift}] [mid_x $box] [mid_y $box]]
    if {$tap ne "" && $tap ne $net} {
        $root_iterm disconnect
        $root_iterm connect $tap
    }
    return $shift
}

proc skew_nodes {} {
    set nodes {}
    set gated [gated_nets]
    foreach gate [clock_gates] {
        if {!$::env(FLOW_ACC_BRANCH) || ![string match $::env(FLOW_ACC_GATES) [$gate getName]]} {
            dict set nodes [$gate findITerm CLK] [lindex [branch [[$gate findITerm GCLK] getNet]] 1]
        }
    }
    foreach inst [$::block getInsts] {
        if {![is_buffer $inst] || [string match clk_* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK" || [dict exists $gated $input]} {
            continue
        }
        set registers {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers] && [get_name [lindex [get_property [pin_of [lindex $registers 0]] clocks] 0]] eq "clk"} {
            dict set nodes [$inst findITerm A] $registers
        }
    }
    return $nodes
}

# a late node is not hung on a tree net directly: nodes that choose one net hang below new tap
# buffers there, eight to a buffer, so that the net keeps its own loads at the delay the builder gave
# them. Loading the chosen nets directly (release 1.2) left nets of up to 120 loads, whose splitting
# then made the free registers below them 0.5 ns late (r21: 1.37 ns of skew at the slow corner). A
# net takes tap buffers up to the fanout limit of eight, and a node that finds no room stays where
# it is.
set tap_index 0
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc balance_skew {round target {prefix clk_tap}} {
    set nodes [skew_nodes]
    set late_nodes {}
    dict for {input registers} $nodes {
        set late [expr {[mean_arrival $registers] - $target}]
        if {$late >= $::env(FLOW_SKEW_TOLERANCE)} {
            lappend late_nodes [list $late $input]
        }
    }

    # the latest nodes choose first
    set room {}
    set chosen {}
    foreach item [lsort -real -decreasing -index 0 $late_nodes] {
        lassign $item late input
        set net [$input getNet]
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set start [arrival $driver]
        set best ""
        set best_error $late
        while {[is_buffer [$driver getInst]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            if {![dict exists $room $net]} {
                dict set room $net [expr {8 * (8 - [load_count $net])}]
            }
            if {[dict get $room $net] <= 0} {
                continue
            }
            set error [expr {abs($late - ($start - [arrival $driver] - $::env(FLOW_TAP_DELAY)))}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne ""} {
            dict incr room $best -1
            dict lappend chosen $best $input
        }
    }

    set moved 0
    dict for {net inputs} $chosen {
        foreach group [groups_of_eight $inputs] {
            set output [add_clock_buffer ${prefix}_$::tap_index $::env(FLOW_CTS_TREE_BUFFER) {*}[centre $group] $net]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
                incr moved
            }
            incr ::tap_index
        }
    }
    puts [format "skew round %d: %d nodes against %.3f ns, %d late, %d moved below tap buffers on %d nets" \
              $round [dict size $nodes] $target [llength $late_nodes] $moved [dict size $chosen]]
}

proc free_registers {} {
    set gated {}
    foreach gate [clock_gates] {
        foreach iterm [lindex [branch [[$gate findITerm GCLK] getNet]] 1] {
            dict set gated $iterm 1
        }
    }
    set found {}
    dict for {input registers} [skew_nodes] {
        foreach iterm $registers {
            if {![dict exists $gated $iterm]} {
                lappend found $iterm
            }
        }
    }
    return $found
}
