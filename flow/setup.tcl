set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros $::env(FLOW_MACROS)
set_thread_count $::env(FLOW_THREADS)

# corners
# the standard cells are timed with the platform's Liberty, as sign-off times them, and the macros
# with the kit's, whose views equal the platform's but for a quoted max_capacitance that reads as zero
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $kit/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}

proc read_physical {} {
    global kit macros
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# routing layers and parasitics
proc set_layers {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
        -clock $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
}

# constraints
# the flow reads the functional constraints with scan_en and test_mode left free, so that the shift
# paths and the test muxes are timed and repaired too, and scan_en and the scan inputs then arrive
# with their clock's edge, at the mean register arrival once the tree is built. Before the tree, the
# macros' clock pins are given the early arrival that it will build, so that the read and hold
# budgets at the pins come out right.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(FLOW_SDC)
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING STA|ERROR} $messages]} {
        error "the constraints name objects that do not exist"
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {[info exists ::clock_tree_built]} {
        set core_arrival [at_mean_arrival clk]
        set ring_arrival [at_mean_arrival ring_clk]
    } else {
        set core_arrival {-clock clk}
        set ring_arrival {-clock ring_clk}
    }
    set_input_delay 0.0 {*}$core_arrival [get_ports {scan_en rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_input_delay 0.0 {*}$ring_arrival [get_ports {ring_rst_n scan_in[8]}]
    set macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_clocks [get_pins [$inst getName]/A_CLK]
        }
    }
    if {![info exists ::clock_tree_built] && [llength $macro_clocks]} {
        set_clock_latency -[expr {$::env(FLOW_MACRO_CLOCK_ADVANCE)}] $macro_clocks
    }

    # placement margin of the accumulator loop
    # with ideal clocks the loop loses about 0.8 ns more by the routed layout (r08: +0.014 ns at
    # detailed placement, -0.779 ns routed), and only placement can still buffer it. Until the tree
    # is built, the entries' capture clock takes that much more setup uncertainty than the core clock.
    # The uncertainty is set on pins, and reading the constraints again after the tree clears only
    # the clock's own, so the tree stage's repair still aims at the margin; the stages after it
    # start new sessions with the tree built and read it no more.
    if {![info exists ::clock_tree_built] && $::env(FLOW_ACC_PLACE_MARGIN) > 0} {
        set sdc [read [set file [open $::env(FLOW_SDC)]]]
        close $file
        regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $sdc -> uncertainty
        set entries [get_cells $::env(FLOW_ACC_ENTRIES)]
        set clock_pins [get_pins -of_objects $entries -filter "direction == input && is_clock"]
        set_clock_uncertainty -setup [expr {$uncertainty + $::env(FLOW_ACC_PLACE_MARGIN)}] $clock_pins
    }
}

# the flow stops on an unconstrained endpoint, an unclocked register or a combinational loop
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        error "timing is not fully constrained"
    }
}

proc load_stage {stage} {
    global build
    read_db $build/$stage.odb
    set ::block [ord::get_db_block]
    set_layers
    read_constraints
}

# stage report
proc group_slack {scene delay group} {
    set worst ""
    set total 0.0
    set group_args [expr {$group eq "all" ? {} : [list -path_group $group]}]
    foreach path [find_timing_paths -path_delay $delay -scenes $scene {*}$group_args \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq ""} {
        return [list - -]
    }
    return [list [format %.3f [sta::time_sta_ui $worst]] [format %.3f [sta::time_sta_ui $total]]]
}

proc placement_figures {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set keepout_area 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] > [[$block getDieArea] xMin] || [$box yMax] < [[$block getDieArea] yMax]} {
            continue
        }
        set dx [expr {min([$core xMax], [$box xMax]) - max([$core xMin], [$box xMin])}]
        set dy [expr {min([$core yMax], [$box yMax]) - max([$core yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set keepout_area [expr {$keepout_area + [ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
        }
    }
    set free_area [expr {$core_area - $keepout_area}]
    return [dict create cells $cells cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area] \
                core_area_um2 [format %.0f $core_area] keepout_area_um2 [format %.0f $keepout_area] \
                utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]]
}

proc report_stage {stage} {
    global build
    # the stage report is the functional mode, as sign-off times it; the flow itself leaves scan_en
    # free so that repair sees the shift paths, and that net is unbuffered before repair
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set report [open $build/$stage.rpt w]
    puts $report [format "%-8s %-10s %-7s %10s %10s" corner check group wns_ns tns_ns]
    foreach scene {slow fast} {
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            foreach group {all acc_loop clk ring_clk} {
                if {$group ne "all" && ![sta::is_path_group_name $group]} {
                    continue
                }
                lassign [group_slack $scene $delay $group] wns tns
                puts $report [format "%-8s %-10s %-7s %10s %10s" $scene $check $group $wns $tns]
            }
        }
    }
    puts $report ""
    dict for {key value} [placement_figures] {
        puts $report [format "%-18s %s" $key $value]
    }
    close $report
    report_checks -path_delay max -scenes slow -path_group acc_loop -format full_clock -digits 3 >> $build/$stage.rpt
    report_checks -path_delay max -scenes slow -digits 3 >> $build/$stage.rpt
    report_checks -path_delay min -scenes fast -digits 3 >> $build/$stage.rpt
    unset_case_analysis [get_ports {scan_en test_mode}]
}
