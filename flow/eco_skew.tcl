source $::env(FLOW_DIR)/skew.tcl
set ::db [ord::get_db]

# clock skew on the routed layout
# the tree is balanced on placement estimates, and extraction of the routed layout moves the long tap
# and gate nets by up to 0.16 ns each, which left release 1.4's registers 0.5 ns further apart than at
# global routing (r31). Every leaf whose registers arrive further from the mean than the tolerance
# is corrected on the extracted parasitics. A late leaf moves up its chain of buffers below a new tap
# buffer, and an early leaf drives its registers through new buffers. The accumulator file's branch
# is balanced on its own and is left as it is.
proc clock_register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_name $pin] eq "A_CLK" || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc skew_leaves {} {
    set leaves {}
    foreach inst [$::block getInsts] {
        if {![is_buffer $inst] || [string match clk_acc* [$inst getName]] || [string match clk_macro* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set registers {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers] && [get_name [lindex [get_property [pin_of [lindex $registers 0]] clocks] 0]] eq "clk"} {
            dict set leaves $inst $registers
        }
    }
    return $leaves
}

# leaves and clock gates outside the tolerance, each with its distance from the mean (positive when
# late). A late gate moves with its whole branch, and its leaves are then judged by what is left.
proc skew_plan {tolerance} {
    set target [clock_register_mean]
    set plan {}
    set gate_shift {}
    foreach gate [clock_gates] {
        if {[string match $::env(FLOW_ACC_GATES) [$gate getName]]} {
            continue
        }
        lassign [branch [[$gate findITerm GCLK] getNet]] nets registers
        if {![llength $registers]} {
            continue
        }
        set offset [expr {[mean_arrival $registers] - $target}]
        if {$offset > $tolerance} {
            lappend plan [list $offset gate $gate $registers]
            foreach net $nets {
                dict set gate_shift $net $offset
            }
        }
    }
    set lowest ""
    set highest ""
    dict for {inst registers} [skew_leaves] {
        set offset [expr {[mean_arrival $registers] - $target}]
        set lowest [expr {$lowest eq "" ? $offset : min($lowest, $offset)}]
        set highest [expr {$highest eq "" ? $offset : max($highest, $offset)}]
        set input_net [[$inst findITerm A] getNet]
        if {[dict exists $gate_shift $input_net]} {
            set offset [expr {$offset - [dict get $gate_shift $input_net]}]
        }
        if {abs($offset) > $tolerance} {
            lappend plan [list $offset leaf $inst $registers]
        }
    }
    puts [format "eco skew: register mean %.3f ns, leaves from %+.3f to %+.3f ns, %d gates and leaves outside %.3f ns" \
              $target $lowest $highest [llength $plan] $tolerance]
    return [lsort -real -decreasing -index 0 $plan]
}

# free tree nets that can take a tap buffer: buffer-driven nets of clk that feed buffers, outside
# the gated branches and the project's own branches, with their driver's arrival, room and pins
proc tap_candidates {} {
    set gated [gated_nets]
    set candidates {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $gated $net] || [string match clk_acc* [$net getName]] ||
            [string match clk_macro* [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            continue
        }
        set loads 0
        set feeds_buffer 0
        set points {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend points [list [mid_x $box] [mid_y $box]]
            if {[$iterm isInputSignal]} {
                incr loads
                if {[is_buffer [$iterm getInst]]} {
                    set feeds_buffer 1
                }
            }
        }
        if {!$feeds_buffer || $loads >= 8 || [get_name [lindex [get_property [pin_of $driver] clocks] 0]] ne "clk"} {
            continue
        }
        dict set candidates $net [list [arrival $driver] [expr {8 - $loads}] $points]
    }
    return $candidates
}

# the pin of a net nearest a point, and its distance
proc nearest_pin {x y points} {
    set best ""
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
        }
    }
    return $best
}

proc correct_skew {plan tap_delay buffer_delay prefix} {
    set candidates [tap_candidates]
    set gated [gated_nets]
    set index 0
    set room {}
    set moved 0
    set delayed 0
    foreach item $plan {
        lassign $item offset kind inst registers
        set box [$inst getBBox]
        set x [mid_x $box]
        set y [mid_y $box]

        # late gate or leaf
        # a gate or a leaf of the free tree may go below a tap on any free tree net, and a leaf inside
        # a gated branch only on a net above it in that branch. The tap sits beside the chosen net's
        # pin nearest the leaf, so that the net's own loads keep their wires and the new wire hangs on
        # the tap alone (trial on r31: taps placed at their leaves slowed the chosen nets' other
        # leaves by up to 0.33 ns). The wire to the leaf is counted at a fixed delay per micron, once
        # in the arrival and once more as a cost, so that near nets win: on the trial, wires of up to
        # 650 um from far nets ran through the channel between banks 0_0 and 0_1, and with the hold
        # buffers of the round detailed routing could not clear it.
        if {$offset > 0} {
            set input [$inst findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
            set driver [net_driver [$input getNet]]
            if {$driver eq ""} {
                continue
            }
            set target [expr {[arrival $input] - $offset - $tap_delay}]
            set best ""
            set best_cost $offset
            set tap_x $x
            set tap_y $y
            if {![dict exists $gated [$input getNet]]} {
                dict for {net candidate} $candidates {
                    lassign $candidate net_arrival net_room points
                    if {$net_room <= 0} {
                        continue
                    }
                    lassign [nearest_pin $x $y $points] pin_x pin_y distance
                    set wire [expr {$::env(FLOW_ECO_SKEW_WIRE_DELAY) * $distance}]
                    set cost [expr {abs($net_arrival + $wire - $target) + $wire}]
                    if {$cost < $best_cost} {
                        set best $net
                        set best_cost $cost
                        set tap_x $pin_x
                        set tap_y $pin_y
                    }
                }
                if {$best ne ""} {
                    dict set candidates $best [lreplace [dict get $candidates $best] 1 1 [expr {[lindex [dict get $candidates $best] 1] - 1}]]
                }
            } else {
                while {[is_buffer [$driver getInst]]} {
                    set net [[[$driver getInst] findITerm A] getNet]
                    set driver [net_driver $net]
                    if {$driver eq ""} {
                        break
                    }
                    if {![dict exists $room $net]} {
                        dict set room $net [expr {8 - [load_count $net]}]
                    }
                    if {[dict get $room $net] <= 0} {
                        continue
                    }
                    set cost [expr {abs([arrival $driver] - $target)}]
                    if {$cost < $best_cost} {
                        set best $net
                        set best_cost $cost
                    }
                }
                if {$best ne ""} {
                    dict incr room $best -1
                }
            }
            if {$best eq ""} {
                puts [format "eco skew: %s %+.3f ns, no net with room" [$inst getName] $offset]
                continue
            }
            set output [add_clock_buffer ${prefix}_$index $::env(FLOW_CTS_TREE_BUFFER) $tap_x $tap_y $best]
            $input disconnect
            $input connect $output
            puts [format "eco skew: %s %+.3f ns, below %s_%d on %s" [$inst getName] $offset $prefix $index [$best getName]]
            incr index
            incr moved
            continue
        }

        # early leaf
        # at most two buffers a round, since each one also delays the leaf's registers against their
        # scan neighbours (trial on r31: chains of up to five buffers left 496 hold misses in the round,
        # down to -0.363 ns on scan inputs, and their 447 hold buffers could not be routed)
        set stages [expr {min(2, max(1, int(round(-$offset / $buffer_delay))))}]
        lassign [centre $registers] x y
        set net [[$inst findITerm X] getNet]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set net [add_clock_buffer ${prefix}_$index $::env(FLOW_CTS_SINK_BUFFER) $x $y $net]
            incr index
        }
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $net
        }
        puts [format "eco skew: %s %+.3f ns, %d buffers before its %d registers" [$inst getName] $offset $stages [llength $registers]]
        incr delayed
    }
    puts "eco skew: $moved late gates and leaves moved up, $delayed early leaves delayed"

    # wire load of the new nets
    # the round's repair reads the extraction, which has no parasitics for the new nets, so each new
    # net is given the platform's clock wire capacitance (pF per um) over its pins' half perimeter
    # until the next extraction
    set wire_cap 1.44812e-4
    foreach net [$::block getNets] {
        if {![string match ${prefix}_* [$net getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [mid_x $box]
            lappend ys [mid_y $box]
        }
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set_load [expr {$length * $wire_cap}] [get_nets [$net getName]]
    }
    return [expr {$moved + $delayed}]
}
