# electrical rounds on the routed database
# repair_design judges a net by the extracted parasitics but sizes its repair on a Steiner estimate
# of the wire, which lies under the routed wire's capacitance (run r09: the second timing round of
# flow/eco.tcl found 22 slew and 45 capacitance misses at its margin, inserted 2 buffers, and 28
# misses remained on the extracted layout, the worst a sg13g2_mux4_1 into 368 fF, which the kit has
# in one drive only). A round here reads every slew and capacitance miss at both corners from the
# extracted layout and mends the net that carries it; the routing steps are those of flow/eco.tcl,
# whose session also extracts the layout.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
set ::clock_tree_built 1
set start $::env(FLOW_ECO_START)
set stage $::env(FLOW_ECO_STAGE)
set clock_buffers 0

exec env FLOW_ECO_EXTRACT=1 openroad -no_init -no_splash -exit $::env(FLOW_DIR)/eco.tcl \
    > $build/${stage}_extract.log 2>@1

# names
# the clock stage names each net of its own after the buffer that drives it, which a SPEF reads
# badly (see flow/eco.tcl), so those nets take a suffix before extraction
proc rename_tree_nets {} {
    set renamed 0
    foreach net [$::block getNets] {
        if {[$::block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    puts "$renamed nets renamed"
}

load_stage $start
read_tree_constraints
set_corner_rc $::env(FLOW_CLOCK_RC_LAYER)
rename_tree_nets
dict for {corner spef} [write_corner_spefs $build/${stage}_routed.spef] {
    read_spef -corner $corner $spef
}
report_stage ${stage}_routed

# clock pin slew
# sign-off holds every register clock pin to 150 ps at the typical corner, which the rounds do not
# load. A pin over 180 ps at the slow corner stands for it (run r17: 247 ps slow for 171 ps typical;
# r24b: 192 ps slow for 152 ps typical, on a register hung from a tree net 570 um long), and the
# buffer that drives it is sized up. A pin whose driver is already an sg13g2_buf_16 moves to the
# nearest tree buffer on its net, one stage lower.
set clock_slew_limit 0.18

proc slow_clock_pins {} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_name $pin] ne "A_CLK" && [get_property $pin slew_max] > $::clock_slew_limit} {
            lappend found $pin
        }
    }
    return $found
}

proc rehang_clock_pin {pin net} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach other [$net getITerms] {
        set buffer [$other getInst]
        if {![$other isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            continue
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set gap [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $buffer
            set nearest_gap $gap
        }
    }
    # a net of registers alone gets a new buffer beside the slow pin, which takes the net's slow pins
    # (r33: u_bank_0_1.wmask_q[18] at 0.210 ns below an sg13g2_buf_16 that drives registers only)
    if {$nearest eq ""} {
        set name "eco_${::stage}_clk_$::clock_buffers"
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set lower [odb::dbNet_create $::block $name]
        $lower setSigType CLOCK
        set moved {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && [get_property [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"] slew_max] > $::clock_slew_limit} {
                lappend moved $other
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $lower
        foreach other $moved {
            $other disconnect
            $other connect $lower
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr ::clock_buffers
        puts [format "eco: clock pin %s at %.3f ns: %d slow pins of %s moved below %s" [get_full_name $pin] \
                  [get_property $pin slew_max] [llength $moved] [$net getName] $name]
        return
    }
    set lower [[$nearest findITerm X] getNet]
    $iterm disconnect
    $iterm connect $lower
    puts [format "eco: clock pin %s moved from %s to %s, %.1f um away" [get_full_name $pin] [$net getName] \
              [$lower getName] [ord::dbu_to_microns $nearest_gap]]
}

# several slow pins can hang on one net, whose driver is sized once; the next round reads the
# pins again (run r24a: two pins under clkbuf_4_3_0_u_pilot.u_gate.gated_clk)
proc repair_clock_slew {} {
    set sized 0
    set done [dict create]
    foreach pin [slow_clock_pins] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: clock pin [get_full_name $pin] has no driving cell"
        }
        set inst [$driver getInst]
        if {[dict exists $done [$inst getName]]} {
            continue
        }
        dict set done [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_buf_16"} {
            rehang_clock_pin $pin $net
            incr sized
            continue
        }
        if {![regexp {^sg13g2_buf_(2|4|8)$} $master -> size]} {
            error "eco: clock pin [get_full_name $pin] at [get_property $pin slew_max] ns is driven by $master, which this repair cannot size"
        }
        set bigger "sg13g2_buf_[expr {2 * $size}]"
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        puts [format "eco: clock pin %s at %.3f ns: %s %s -> %s" [get_full_name $pin] [get_property $pin slew_max] \
                  [$inst getName] $master $bigger]
        incr sized
    }
    return $sized
}

# the worst slew and capacitance pins
# the violator lists of report_check_types and the violation counts can leave out a pin that the
# same check, asked without -violators, reports as violated (run r28: place14630/X, an sg13g2_buf_1
# at 0.30015 pF against its 0.300 pF limit at the slow corner after the last electrical round, where
# the list and sta::max_capacitance_violation_count gave none, and sign-off found it), so each
# round also takes the worst pin of each check at each corner when it is violated
proc worst_electrical_misses {} {
    set pins {}
    foreach scene {slow fast} {
        foreach check {-max_slew -max_capacitance} {
            utl::teeStringBegin
            report_check_types $check -scenes $scene -digits 5
            set text [utl::teeStringEnd]
            foreach line [split $text "\n"] {
                if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
                    lappend pins $pin
                } elseif {[regexp {VIOLATED} $line]} {
                    error "eco: unparsed line of the electrical report: $line"
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# a round with nothing to repair passes the database on
set clock_slew [llength [slow_clock_pins]]
set worst_misses [worst_electrical_misses]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $clock_slew}]
if {[llength $worst_misses] && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} {
    puts "eco: worst-pin misses that the violation counts leave out: [join $worst_misses {, }]"
    incr electrical [llength $worst_misses]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
lassign [group_slack slow max all] setup_wns
unset_case_analysis [get_ports {scan_en test_mode}]
set setup_miss [expr {$setup_wns ne "-" && $setup_wns < 0}]
set hold_slack [expr {min([lindex [group_slack slow min all] 0], [lindex [group_slack fast min all] 0])}]
set hold_miss [expr {$hold_slack < $::env(FLOW_ECO_HOLD_MARGIN)}]
puts [format "eco: %d slew and capacitance misses, %d of them clock pins over %.3f ns, worst setup slack %s ns, hold %.3f ns" \
          $electrical $clock_slew $clock_slew_limit $setup_wns $hold_slack]
if {$electrical == 0 && !$setup_miss && !$hold_miss} {
    puts "eco: nothing to repair"
    write_db $build/$stage.odb
    exit
}

# pins and places before the changes
# a net whose pins change or whose cells move or change size loses its wires and is routed again;
# every other net keeps the wires it has
proc pin_map {} {
    set map [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set place "[$master getName] [$inst getLocation] [$inst getOrient]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            dict set map "[$inst getName]/[[$iterm getMTerm] getName]" [list [$net getName] $place]
        }
    }
    return $map
}

proc changed_nets {before after} {
    set nets [dict create]
    dict for {pin value} $before {
        if {![dict exists $after $pin] || [dict get $after $pin] ne $value} {
            dict set nets [lindex $value 0] 1
        }
    }
    dict for {pin value} $after {
        if {![dict exists $before $pin] || [dict get $before $pin] ne $value} {
            dict set nets [lindex $value 0] 1
        }
    }
    return [dict keys $nets]
}

proc unroute {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

set before [pin_map]
proc cell_place {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation]"
}

set places [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && [$inst getPlacementStatus] eq "PLACED"} {
        dict set places [$inst getName] [cell_place $inst]
    }
}

# repair on the extracted parasitics
# the fill is taken out so that new and resized cells find room next to their old places
remove_fillers
set_global_routing_layer_adjustment Metal2 $::env(FLOW_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(FLOW_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(FLOW_ADJUST_UPPER)
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock $::env(FLOW_CLOCK_LAYERS)
global_route -start_incremental

# the repair
# each slew and capacitance miss at either corner is read from the extracted layout; on its net, a
# buffer driving more than one load is sized up to sg13g2_buf_4 (sg13g2_buf_8 if it already is one),
# and any other net gets a sg13g2_buf_4, as near halfway to its one load as a free place allows, or
# next to a driver of several loads, so that each part of the wire hangs on a stronger drive
proc electrical_misses {} {
    set pins {}
    foreach scene {slow fast} {
        utl::teeStringBegin
        report_check_types -max_slew -max_capacitance -violators -scenes $scene -digits 3
        set text [utl::teeStringEnd]
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            } elseif {[regexp {VIOLATED} $line]} {
                error "eco: unparsed line of the electrical report: $line"
            }
        }
    }
    return [lsort -unique [concat $pins [worst_electrical_misses]]]
}

proc obstacle_boxes {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc inside_macro_or_blockage {x y} {
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# the point of the line from a driver to its load that is nearest the middle and lies on no macro
# and in no blockage (the read and write nets of the memories run over the macros of the east
# stack, where their middles fall). A weak driver takes a buffer in its own half of the line, so
# that it drives at most half the wire; a buffer of four drives or more, whose wire is long rather
# than heavy for it, may have the new one anywhere along the line. The driver's own place is the
# last choice.
proc free_point_near_middle {x0 y0 x1 y1 last} {
    set best [list 0.0 $x0 $y0]
    set best_distance 1.0
    for {set step 0} {$step <= 64 * $last} {incr step} {
        set fraction [expr {$step / 64.0}]
        set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
        set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
        set distance [expr {abs($fraction - 0.5)}]
        if {$distance < $best_distance && ![inside_macro_or_blockage $x $y]} {
            set best [list $fraction $x $y]
            set best_distance $distance
        }
    }
    return $best
}

# setup endpoints at the end of a long wire
# a data pin of a setup miss at the slow corner whose net has one load and a slew over 0.4 ns is
# mended like a slew miss: run r17's last miss was an sg13g2_xnor2_1 (no larger drive in the kit)
# into 1.05 ns of wire and 0.61 ns of setup time, which the setup repair met only with pin swaps
proc slow_endpoints {} {
    set pins {}
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max 0] {
        set pin [get_property $path endpoint]
        if {[get_property $pin slew_max] > 0.4 && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
            puts [format "eco: setup miss at %s, %.3f ns, slew %.3f ns" [get_full_name $pin] [get_property $path slack] \
                      [get_property $pin slew_max]]
            lappend pins [get_full_name $pin]
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    return $pins
}

proc repair_electrical {stage} {
    set lib [[ord::get_db] findMaster sg13g2_buf_4]
    set nets [dict create]
    foreach name [concat [electrical_misses] [slow_endpoints]] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "eco: no pin $name"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set nets [$net getName] $net
    }
    set sized 0
    set inserted 0
    set skipped 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [$net getSigType] eq "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} {
            puts "eco: electrical miss on $name left: no driving cell, a port or a clock net"
            incr skipped
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[llength $loads] > 1 && [regexp {^sg13g2_buf_([1248])$} $master -> size]} {
            set bigger [expr {$size < 4 ? "sg13g2_buf_4" : "sg13g2_buf_[expr {2 * $size}]"}]
            $inst swapMaster [[ord::get_db] findMaster $bigger]
            puts "eco: $name: [$inst getName] $master -> $bigger ([llength $loads] loads)"
            incr sized
            continue
        }
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        set where "next to the driver"
        if {[llength $loads] == 1} {
            lassign [[lindex $loads 0] getAvgXY] found load_x load_y
            if {$found} {
                set last [expr {[regexp {^sg13g2_buf_(4|8|16)$} $master] ? 1.0 : 0.5}]
                lassign [free_point_near_middle $x $y $load_x $load_y $last] fraction x y
                set where [format "%.0f%% of the way to the load" [expr {100.0 * $fraction}]]
            }
        }
        set buffer_name "eco_${stage}_buf_$inserted"
        set buffer [odb::dbInst_create $::block $lib $buffer_name]
        set input_net [odb::dbNet_create $::block "eco_${stage}_net_$inserted"]
        $driver disconnect
        $driver connect $input_net
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco: $name: $buffer_name $where, driver [$inst getName] ($master), [llength $loads] loads"
        incr inserted
    }
    puts "eco: electrical repair: [dict size $nets] nets, $sized drivers sized up, $inserted buffers inserted, $skipped left"
    if {$skipped} {
        error "eco: $skipped electrical misses this repair cannot mend"
    }
}

set ::obstacles [obstacle_boxes]
repair_electrical $stage
puts "eco: [repair_clock_slew] clock buffers sized up or pins moved for clock pin slew"

# setup
# the timing rounds can leave an endpoint just short on the extracted layout (run r17: -0.097 ns
# through an sg13g2_xnor2_1 into a long wire, which pin swaps alone brought to -0.044 ns after
# routing), so the round repairs setup as well, and routes its buffers with its own
if {$setup_miss} {
    repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -repair_tns 100 \
        -max_utilization $::env(FLOW_MAX_UTILIZATION)
}

# hold
# a buffer inserted after a hold delay cell speeds its path up again (r24b: the first electrical
# round took the fast corner's hold from +0.050 to +0.009 ns), so hold is repaired here too
repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) \
    -max_utilization $::env(FLOW_MAX_UTILIZATION)

# only new, resized and moved cells move in legalization
set locked {}
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [cell_place $inst] eq $place && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [changed_nets $before [pin_map]]
puts [format "eco: %d nets changed, %d of them unrouted" [llength $changed] [unroute $changed]]
global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt

# routing
# a round routes only the nets it changed, and their violations are local, so the router may take
# more iterations than in the full routing stage: r10's second round, limited to the full stage's
# six, stopped with nine shorts and spacing faults over the macro bank_0_1 (stuck at nine in the
# last two iterations), and a trial on that database reached none in its sixth. A round that
# still leaves a violation fails.
set route_iterations 20
proc route_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter $route_iterations -save_guide_updates \
    -output_drc $build/${stage}_drc.rpt -verbose 1

# antennas
# each round takes the fill out for the diodes and routes again, as in detailed routing
for {set round 0} {$round < $::env(FLOW_ECO_ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas -report_file $build/${stage}_antennas_$round.rpt]
    puts "eco: antenna round $round, $violations nets"
    if {$violations == 0} {
        break
    }
    remove_fillers
    repair_antennas -ratio_margin 30 -iterations 1
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route -droute_end_iter $route_iterations -save_guide_updates \
        -output_drc $build/${stage}_drc.rpt -verbose 1
}
check_antennas -report_file $build/${stage}_antennas.rpt
set violations [route_violations $build/${stage}_drc.rpt]
puts "eco: $violations routing violations"

# a round that ends with violations routes once more without the iteration limit, as in the
# timing rounds
if {$violations > 0} {
    detailed_route -save_guide_updates -output_drc $build/${stage}_drc.rpt -verbose 1
    check_antennas -report_file $build/${stage}_antennas.rpt
    set violations [route_violations $build/${stage}_drc.rpt]
    puts "eco: $violations routing violations after a route without the iteration limit"
}
if {$violations > 0} {
    write_db $build/${stage}_failed.odb
    error "eco: $violations routing violations remain ($build/${stage}_drc.rpt)"
}

write_db $build/$stage.odb
