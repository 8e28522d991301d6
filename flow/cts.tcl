source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
load_stage 7_detail_place
set db [ord::get_db]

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

# a buffer on a net of its own, which takes over the loads of its input net when asked
proc add_buffer {name master_name x y input_net {take_loads 1}} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set output_net [odb::dbNet_create $::block $name]
    $output_net setSigType CLOCK
    if {$take_loads} {
        foreach iterm [$input_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $output_net
            }
        }
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output_net
}

# macro clock pins
# the macros come off the tree before it is built and are driven from the trunk afterwards, so that
# their clock pins lead their interface registers
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        lappend macro_pins $iterm
        $iterm disconnect
    }
}

# centre of the register loads
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [mid_x $box]}]
    set sum_y [expr {$sum_y + [mid_y $box]}]
    incr sinks
}
set centre_x [expr {$sum_x / $sinks}]
set centre_y [expr {$sum_y / $sinks}]
puts [format "clock loads %d, centre %.1f %.1f um" $sinks $centre_x $centre_y]

# trunk
# the horizontal leg runs from the north pin just inside the core edge, and the vertical run goes
# down to the centre of the loads midway between two TopMetal1 straps. The tree's upper nets are
# kept on Metal5 and TopMetal1 at global routing.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [mid_x $pin_box]
set core [$block getCoreArea]
set leg_y [expr {[um [$core yMax]] - 20.0}]

set strap_xs {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1" &&
                [$box getDY] > [$box getDX]} {
                lappend strap_xs [mid_x $box]
            }
        }
    }
}
set strap_xs [lsort -real -unique $strap_xs]
set run_x $centre_x
set best ""
for {set index 1} {$index < [llength $strap_xs]} {incr index} {
    set middle [expr {([lindex $strap_xs $index-1] + [lindex $strap_xs $index]) / 2.0}]
    if {$best eq "" || abs($middle - $centre_x) < $best} {
        set best [expr {abs($middle - $centre_x)}]
        set run_x $middle
    }
}

set points {}
set spacing $::env(FLOW_TRUNK_SPACING)
set leg [expr {abs($run_x - $pin_x)}]
set run [expr {$leg_y - $centre_y}]
set length [expr {$leg + $run}]
set count [expr {max(2, int(ceil($length / $spacing)))}]
for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $leg} {
        set x [expr {$pin_x + ($run_x > $pin_x ? 1 : -1) * $distance}]
        set y $leg_y
    } else {
        set x $run_x
        set y [expr {$leg_y - ($distance - $leg)}]
    }
    lappend points [list $x $y]
}
puts [format "trunk from %.1f to %.1f %.1f um, %.0f um long, %d buffers" $pin_x $run_x $centre_y $length $count]

set trunk_nets [list $clock_net]
set net $clock_net
set index 0
foreach point $points {
    set net [add_buffer clk_trunk_$index $::env(FLOW_TRUNK_BUFFER) {*}$point $net]
    lappend trunk_nets $net
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# clock tree
# the kit's fanout limit of 8 applies to clock buffers too, so leaves hold eight sinks at most
foreach iterm $macro_pins {
    unset_clock_latency [get_pins "[[$iterm getInst] getName]/A_CLK"]
}
clock_tree_synthesis -root_buf $::env(FLOW_TRUNK_BUFFER) \
    -buf_list $::env(FLOW_CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter $::env(FLOW_CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(FLOW_CTS_BUFFER_DISTANCE) \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# skew
# the tree builder balances the clock gates' branches against the free registers by its own delay
# estimates, which leave whole branches up to 0.3 ns early or late, and leaves next to the macros'
# halos come out late as well. Each clock gate and each leaf buffer of the free tree is a node with
# the registers below it. A late node moves up the chain of buffers above it to the net whose arrival
# makes up the difference, and an early one gets buffers in front of it, until every node's
# registers arrive near the mean of all registers at the slow corner.
proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_register_clock {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" &&
                  [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]}]
}

proc branch_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master_name]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[is_register_clock $iterm]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [pin_of $iterm] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# {input iterm, registers} of every clock gate and every free leaf buffer
proc skew_nodes {} {
    set nodes {}
    set gated_nets {}
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm GCLK] getNet]
            dict set nodes [$inst findITerm CLK] [branch_registers $output]
            set pending [list $output]
            while {[llength $pending]} {
                set pending [lassign $pending current]
                dict set gated_nets $current 1
                foreach iterm [$current getITerms] {
                    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                        set next [[[$iterm getInst] findITerm X] getNet]
                        if {$next ne "NULL"} {
                            lappend pending $next
                        }
                    }
                }
            }
        }
    }
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clk_* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK" || [dict exists $gated_nets $input]} {
            continue
        }
        set registers {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers]} {
            dict set nodes [$inst findITerm A] $registers
        }
    }
    return $nodes
}

proc balance_skew {round} {
    set nodes [skew_nodes]
    set all {}
    dict for {input registers} $nodes {
        lappend all {*}$registers
    }
    set target [mean_arrival $all]
    set tolerance $::env(FLOW_SKEW_TOLERANCE)
    set step $::env(FLOW_SKEW_STEP)
    set moved 0
    set delayed 0
    dict for {input registers} $nodes {
        set late [expr {[mean_arrival $registers] - $target}]
        set net [$input getNet]
        set driver [net_driver $net]
        if {$driver eq "" || abs($late) < $tolerance} {
            continue
        }
        if {$late > 0} {
            set start [get_property [pin_of $driver] arrival_max_rise]
            set best $net
            set best_error $late
            while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set net [[[$driver getInst] findITerm A] getNet]
                set driver [net_driver $net]
                if {$driver eq ""} {
                    break
                }
                set error [expr {abs($late - ($start - [get_property [pin_of $driver] arrival_max_rise]))}]
                if {$error < $best_error} {
                    set best $net
                    set best_error $error
                }
            }
            if {$best ne [$input getNet]} {
                $input disconnect
                $input connect $best
                incr moved
            }
        } else {
            set count [expr {min(4, int(round(-$late / $step)))}]
            set box [[$input getInst] getBBox]
            for {set index 0} {$index < $count} {incr index} {
                set name "clkskew_${round}_${delayed}"
                set master [$::db findMaster $::env(FLOW_SKEW_BUFFER)]
                set inst [odb::dbInst_create $::block $master $name]
                set output [odb::dbNet_create $::block $name]
                $output setSigType CLOCK
                [$inst findITerm A] connect [$input getNet]
                [$inst findITerm X] connect $output
                $input disconnect
                $input connect $output
                $inst setLocation [$box xMin] [$box yMin]
                $inst setPlacementStatus PLACED
                incr delayed
            }
        }
    }
    puts [format "skew round %d: %d nodes around %.3f ns, %d moved up, %d buffers added" \
              $round [dict size $nodes] $target $moved $delayed]
}

proc remove_idle_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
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

for {set round 0} {$round < $::env(FLOW_SKEW_ROUNDS)} {incr round} {
    balance_skew $round
    puts "[remove_idle_buffers] idle clock buffers removed"
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# macro clock
# a root buffer at the end of the trunk feeds one buffer for the sample buffer and one for each
# half of the east column. Starting from the trunk's last net, the tap moves up the trunk until the
# macros lead the mean register arrival by the planned advance at the slow corner.
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_name $pin] eq "A_CLK"} {
            continue
        }
        if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc macro_mean {} {
    set sum 0.0
    foreach iterm $::macro_pins {
        set pin [get_pins "[[$iterm getInst] getName]/A_CLK"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $::macro_pins]}]
}

set groups [dict create sample {} east_north {} east_south {}]
set column_x ""
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match u_sample_buffer* $name]} {
        dict lappend groups sample $iterm
    } elseif {[string match u_bank_1_* $name] || [string match u_scch_1* $name]} {
        dict lappend groups east_north $iterm
    } else {
        dict lappend groups east_south $iterm
    }
}

set halo $::env(FLOW_MACRO_HALO)
set root_x [expr {$run_x + 10.0}]
set root_y $centre_y
set macro_root [add_buffer clk_macro_root $::env(FLOW_TRUNK_BUFFER) $root_x $root_y [lindex $trunk_nets end] 0]

dict for {group iterms} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set top 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [mid_x $box]}]
        set sum_y [expr {$sum_y + [mid_y $box]}]
        set top [expr {max($top, [um [$box yMax]])}]
        set left [um [$box xMin]]
    }
    if {$group eq "sample"} {
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$top + $halo + 5.0}]
    } else {
        set x [expr {$left - $halo - 10.0}]
        set y [expr {$sum_y / [llength $iterms]}]
    }
    set master [$db findMaster $::env(FLOW_TRUNK_BUFFER)]
    set inst [odb::dbInst_create $block $master clk_macro_$group]
    set net [odb::dbNet_create $block clk_macro_$group]
    $net setSigType CLOCK
    [$inst findITerm A] connect $macro_root
    [$inst findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

# macro tap
# the macro branch hangs from the tree net whose arrival at the slow corner lets the macros lead the
# mean register arrival by the planned advance, nearest the trunk's end among equals. The branch's own
# delay is measured from the trunk's end first, and the choice is made again once with the delay
# measured from the chosen net.
proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return ""
}

proc choose_tap {target root_x root_y} {
    set best ""
    set best_cost ""
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clk_macro* [$net getName]]} {
            continue
        }
        set driver ""
        set feeds_buffer 0
        foreach iterm [$net getITerms] {
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} {
                if {[string match sg13g2_buf_* $master_name]} {
                    set driver $iterm
                }
            } elseif {[string match sg13g2_buf_* $master_name]} {
                set feeds_buffer 1
            }
        }
        if {$driver eq "" || !$feeds_buffer} {
            continue
        }
        set arrival [driver_arrival $net]
        if {$arrival eq "" || [get_name [lindex [get_property [get_pins "[[$driver getInst] getName]/X"] clocks] 0]] ne "clk"} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([mid_x $box] - $root_x) + abs([mid_y $box] - $root_y)}]
        set cost [expr {abs($arrival - $target) + 0.0002 * $distance}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

set advance $::env(FLOW_MACRO_CLOCK_ADVANCE)
set root_inst [$block findInst clk_macro_root]
set root_iterm [$root_inst findITerm A]
for {set round 0} {$round < 3} {incr round} {
    set tap_net [$root_iterm getNet]
    set lead [expr {[register_mean] - [macro_mean]}]
    puts [format "macro branch on %s: macros lead the registers by %.3f ns" [$tap_net getName] $lead]
    if {$round == 2 || abs($lead - $advance) < 0.1} {
        break
    }
    set branch [expr {[macro_mean] - [driver_arrival $tap_net]}]
    set target [expr {[register_mean] - $advance - $branch}]
    set tap_net [choose_tap $target $root_x $root_y]
    $root_iterm disconnect
    $root_iterm connect $tap_net
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
        }
    }
    $root_inst setPlacementStatus PLACED
    $root_inst setLocation [ord::microns_to_dbu [mid_x $box]] [ord::microns_to_dbu [mid_y $box]]
    detailed_placement
    estimate_parasitics -placement
}

# constraints on the built tree
# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
foreach iterm $macro_pins {
    unset_clock_latency [get_pins "[[$iterm getInst] getName]/A_CLK"]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 8_cts_before_repair

# timing repair
# setup at the slow corner and hold at the fast one, with scan_en left free so that the shift
# paths are repaired too
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 \
    -max_utilization $::env(FLOW_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) \
    -max_utilization $::env(FLOW_MAX_UTILIZATION)
detailed_placement
check_placement -verbose

write_db $build/8_cts.odb
check_constrained
estimate_parasitics -placement
report_stage 8_cts
report_clocks $build/8_cts.clock.rpt
