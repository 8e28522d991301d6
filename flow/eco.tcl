source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
set ::clock_tree_built 1
set start $::env(FLOW_ECO_START)
set stage $::env(FLOW_ECO_STAGE)

# names
# the clock stage names each net of its own after the buffer that drives it. A SPEF shares one name
# map between nets and instances, and such a net read back from it kept under half its capacitance
# (clk_trunk_1 of r07: 17.3 fF against 38.6 fF from sign-off's extraction of the renamed net), so
# those nets take a suffix before extraction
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

# parasitics of the routed layout
# extraction changes the routed wires, whose patches detailed routing then refuses as non-orthogonal
# wires (DRT-1010), so it runs in a session of its own
if {[info exists ::env(FLOW_ECO_EXTRACT)]} {
    read_db $build/$start.odb
    set ::block [ord::get_db_block]
    rename_tree_nets
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $build/${stage}_routed.spef
    exit
}
exec env FLOW_ECO_EXTRACT=1 openroad -no_init -no_splash -exit $::env(FLOW_DIR)/eco.tcl \
    > $build/${stage}_extract.log 2>@1

load_stage $start
read_tree_constraints
set_corner_rc $::env(FLOW_CLOCK_RC_LAYER)
rename_tree_nets
dict for {corner spef} [write_corner_spefs $build/${stage}_routed.spef] {
    read_spef -corner $corner $spef
}
report_stage ${stage}_routed

# clock skew
set skew_plan {}
if {$::env(FLOW_ECO_SKEW)} {
    source $::env(FLOW_DIR)/eco_skew.tcl
    set skew_plan [skew_plan $::env(FLOW_ECO_SKEW_TOLERANCE)]
}

# a round with nothing to repair
# each round routes its changed nets and its antenna diodes again, so a layout that already meets
# setup and hold at both corners with the round's margins, has no slew or capacitance miss and no
# clock leaf outside the skew tolerance goes on unchanged
set setup_slack [expr {min([lindex [group_slack slow max all] 0], [lindex [group_slack fast max all] 0])}]
set hold_slack [expr {min([lindex [group_slack slow min all] 0], [lindex [group_slack fast min all] 0])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" $setup_slack $hold_slack $electrical]
if {$setup_slack >= $::env(FLOW_ECO_SETUP_MARGIN) && $hold_slack >= $::env(FLOW_ECO_HOLD_MARGIN) && $electrical == 0 &&
    ![llength $skew_plan]} {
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
if {[llength $skew_plan]} {
    correct_skew $skew_plan $::env(FLOW_ECO_SKEW_TAP_DELAY) $::env(FLOW_ECO_SKEW_BUFFER_DELAY) clk_skew_$stage
}

# buffers far from their drivers
# on the worst setup paths, a buffer that is the only load of a gate's output and lies far from it
# moves next to the gate, so that the long wire hangs on the buffer's drive (r08: a sg13g2_a221oi_1
# of the accumulator loop took 0.99 ns into 51 fF of wire to the one buffer it drives)
proc move_far_buffers {paths distance} {
    set moved 0
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set drivers {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $paths -endpoint_path_count 1 \
                     -sort_by_slack -slack_max 0] {
        foreach pin [[$end path] pins] {
            if {![sta::Pin_is_top_level_port $pin] && [$pin is_driver]} {
                lappend drivers [sta::sta_to_db_pin $pin]
            }
        }
    }
    # the paths are read before the case analysis changes again, which frees them
    unset_case_analysis [get_ports {scan_en test_mode}]
    set done [dict create]
    foreach iterm $drivers {
        set driver [$iterm getInst]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $done [$net getName]] ||
            [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        dict set done [$net getName] 1
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [$other getInst]
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] ||
            ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
            continue
        }
        set buffer [lindex $loads 0]
        lassign [$driver getLocation] driver_x driver_y
        lassign [$buffer getLocation] buffer_x buffer_y
        set gap [ord::dbu_to_microns [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)}]]
        if {$gap > $distance} {
            $buffer setLocation $driver_x $driver_y
            incr moved
        }
    }
    return $moved
}

if {$::env(FLOW_ECO_MOVE_PATHS) > 0} {
    puts "eco: [move_far_buffers $::env(FLOW_ECO_MOVE_PATHS) $::env(FLOW_ECO_MOVE_DISTANCE)] buffers moved to their drivers"
}
repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN) -cap_margin $::env(FLOW_ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -repair_tns 100 \
    -max_utilization $::env(FLOW_MAX_UTILIZATION)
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
# a round that still leaves a violation fails
proc route_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -save_guide_updates \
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
    detailed_route -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -save_guide_updates \
        -output_drc $build/${stage}_drc.rpt -verbose 1
}
check_antennas -report_file $build/${stage}_antennas.rpt
set violations [route_violations $build/${stage}_drc.rpt]
puts "eco: $violations routing violations"

# a round that ends with violations routes once more without the iteration limit, since the limit
# that keeps a round short can leave a few shorts (run r23: three on Metal4 beside a VDD strap after
# the second timing round)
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
