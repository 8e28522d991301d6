source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
read_constraints
set placed [expr {$::env(FLOW_CHECK_STAGE) in {placed final}}]

# a long run of misses of one kind prints its first few lines and a count
set misses {}
proc miss {text} {
    global misses
    set kind [regsub -all {\S*[0-9]\S*} $text N]
    dict incr misses $kind
    if {[dict get $misses $kind] <= 5} {
        puts "miss: $text"
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# shapes that only touch do not overlap, within a nanometre
proc overlaps {box x0 y0 x1 y1} {
    set tolerance 0.001
    return [expr {[um [$box xMax]] > $x0 + $tolerance && [um [$box xMin]] < $x1 - $tolerance &&
                  [um [$box yMax]] > $y0 + $tolerance && [um [$box yMin]] < $y1 - $tolerance}]
}

# targets
set target_utilization 53.0
set utilization_growth 7.0
# the outline is frozen, so synthesis changes after the freeze (state machines kept in their encoding,
# unreset registers kept apart, the loop's own mapping, spare cells) raise the starting utilization
set synthesis_growth 2.0
# release 1.3 adds about 800 pipeline and copy registers for the 153.6 MHz grade and maps the logic
# outside the accumulator loop for delay (Gimpo-RAKE specification, Speed grades), which raise the
# starting utilization on the same outline (55.32% in trial t9)
set grade_growth 1.5
# the functional repair of release 1.4 holds each finger's transform three chips longer, keeps five chip
# steps open and four steps' cell timing, and adds about 345 flip-flops and 3,000 cells (57.12% starting
# utilization in run r27, 58.0% placed in release 1.3's run r26)
set repair_growth 1.0
# release 1.2's clock gates take the place of about 1,950 enable multiplexers, so its netlist starts
# lower on the same outline (52.25% in run r16)
set synthesis_shrink 1.5
# the clock tree, hold buffers and antenna diodes add to the placed area
set final_growth 12.0
# the skew correction on the routed layout adds taps, buffers ahead of early leaves and the hold
# buffers that follow them, about 1,900 cells in release 1.5 (run r33: 70,547 placed cells against
# 68,590 in release 1.4's r31, 65.19% final utilization)
set skew_growth 0.5
set min_halo 20.0
# the outline frozen with the RTL
set frozen_die {2247.84 1498.56}
# the rows snap the core's 10.08 um margin to the row height in y
set frozen_core {10.08 11.34 2237.76 1485.54}
set top_layer TopMetal1
set core_chains 8
set orientations {
    u_sample_buffer* MX
    u_bank_1_0* R0
    u_bank_1_1* MX
    u_scch_1* R0
    u_bank_0_0* MX
    u_bank_0_1* R0
    u_scch_0* MX
}

# flow settings
if {abs(100.0 * $::env(FLOW_UTILIZATION) - $target_utilization) > 0.01} {
    miss "starting utilization is set to $::env(FLOW_UTILIZATION), not [expr {$target_utilization / 100.0}]"
}
if {$::env(FLOW_MAX_LAYER) ne $top_layer} {
    miss "routing is allowed up to $::env(FLOW_MAX_LAYER), not $top_layer"
}
if {$::env(FLOW_MACRO_HALO) < $min_halo} {
    miss "macro halo is set to $::env(FLOW_MACRO_HALO) um, under $min_halo um"
}

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width / $die_height - 1.5) > 0.001} {
    miss [format "die is %.2f x %.2f um, not 3:2" $die_width $die_height]
}
if {[$die xMin] != 0 || [$die yMin] != 0 || abs($die_width - [lindex $frozen_die 0]) > 0.001 ||
    abs($die_height - [lindex $frozen_die 1]) > 0.001} {
    miss [format "die is %.2f x %.2f um from (%.2f, %.2f), not the frozen %.2f x %.2f um from the origin" \
              $die_width $die_height [um [$die xMin]] [um [$die yMin]] {*}$frozen_die]
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach value $core_box frozen $frozen_core {
    if {abs($value - $frozen) > 0.001} {
        miss [format "core is (%.2f, %.2f) to (%.2f, %.2f) um, not the frozen (%.2f, %.2f) to (%.2f, %.2f) um" {*}$core_box {*}$frozen_core]
        break
    }
}

# utilization
# before scan replacement each flip-flop counts at the size of its scan twin, as the floorplan does
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    if {[string match sg13g2_df* [$master getName]]} {
        set master [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set keepout_x1 [expr {$die_width / 5.0}]
set keepout_y0 [expr {$die_height * 3.0 / 4.0}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set keepout_core [expr {max(0.0, $keepout_x1 - [um [$core xMin]]) * max(0.0, [um [$core yMax]] - $keepout_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_core)}]
set highest [expr {$placed ? $target_utilization + $utilization_growth + $repair_growth
                            : $target_utilization + $synthesis_growth + $grade_growth + $repair_growth}]
if {$::env(FLOW_CHECK_STAGE) eq "final"} {
    set highest [expr {$target_utilization + $final_growth + $skew_growth}]
}
set lowest [expr {$target_utilization - 0.5 - $synthesis_shrink}]
if {$utilization < $lowest || $utilization > $highest} {
    miss [format "utilization is %.2f%%, outside %.1f to %.1f%%" $utilization $lowest $highest]
}
puts [format "utilization %.2f%%" $utilization]

# keep-out
set keepout [list 0 $keepout_y0 $keepout_x1 $die_height]
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= 0 && [um [$box yMin]] <= $keepout_y0 + 0.01 && [um [$box xMax]] >= $keepout_x1 - 0.01 && [um [$box yMax]] >= $die_height} {
        set blocked 1
    }
}
if {!$blocked} {
    miss "keep-out has no placement blockage"
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set obstructed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [um [$box xMin]] <= 0 && [um [$box yMin]] <= $keepout_y0 + 0.01 && [um [$box xMax]] >= $keepout_x1 - 0.01 && [um [$box yMax]] >= $die_height} {
            set obstructed 1
        }
    }
    if {!$obstructed} {
        miss "keep-out has no routing blockage on [$layer getName]"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        miss "cell [$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
        miss "row [$row getName] reaches into the keep-out"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$keepout]} {
                miss "pin [$bterm getName] lies in the keep-out"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$keepout]} {
                miss "supply wire of [$net getName] enters the keep-out"
                break
            }
        }
    }
}

# signal wires
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    set entered 0
    set above 0
    while {[$shapes getNextPath $path]} {
        while {[$shapes getNextShape $path_shape]} {
            if {[overlaps [$path_shape cget -shape] {*}$keepout]} {
                set entered 1
            }
            if {[[$path_shape cget -layer] getRoutingLevel] > $top_level} {
                set above 1
            }
        }
    }
    if {$entered} {
        miss "wire of [$net getName] enters the keep-out"
    }
    if {$above} {
        miss "wire of [$net getName] runs above $top_layer"
    }
}

# layers
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                miss "supply wire of [$net getName] on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                miss "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach supply {VDD VSS} {
    set strap_pins 0
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $top_layer} {
                    incr strap_pins
                }
            }
        }
    }
    if {!$strap_pins && $placed} {
        miss "$supply has no pins on $top_layer"
    }
}

# macros
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set expected ""
    foreach {pattern orientation} $orientations {
        if {[string match $pattern $name]} {
            set expected $orientation
        }
    }
    if {$expected eq ""} {
        miss "macro $name is not in the floorplan"
    } elseif {[$inst getOrient] ne $expected} {
        miss "macro $name has orientation [$inst getOrient], not $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "macro $name lies outside the core"
    }
    lappend macro_boxes $name [list [expr {[um [$box xMin]] - $min_halo}] [expr {[um [$box yMin]] - $min_halo}] \
                                    [expr {[um [$box xMax]] + $min_halo}] [expr {[um [$box yMax]] + $min_halo}]]
}
if {[llength $macro_boxes] != 14} {
    miss "found [expr {[llength $macro_boxes] / 2}] macros, not 7"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        continue
    }
    foreach {macro halo} $macro_boxes {
        if {$name ne $macro && [overlaps [$inst getBBox] {*}$halo]} {
            miss "[$inst getName] lies within the halo of $macro"
        }
    }
}
proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {0 0 0 0}
}
set sample_box [macro_box u_sample_buffer*]
if {[lindex $sample_box 2] > $die_width / 2.0 || [lindex $sample_box 3] > $die_height / 4.0} {
    miss "sample buffer is not in the south-west corner"
}
set column_left $die_width
foreach {pattern half} {u_bank_1_* north u_scch_1* north u_bank_0_* south u_scch_0* south} {
    set box [macro_box $pattern]
    set column_left [expr {min($column_left, [lindex $box 0])}]
    if {[lindex $box 0] < $die_width / 2.0} {
        miss "$pattern is not in the east column"
    }
    if {($half eq "north") != ([lindex $box 1] > $die_height / 2.0)} {
        miss "$pattern is not in the $half half"
    }
}

# pins
# each port group has its edge and its span along that edge
set span $::env(FLOW_PIN_SPAN)
set sides [list \
    north [list $keepout_x1 [expr {$keepout_x1 + 2 * $span}]] {clk rst_n} \
    west [list [lindex $sample_box 3] [expr {[lindex $sample_box 3] + $min_halo + 2 * $span}]] {smp_*} \
    east [list [expr {$die_height / 2.0 - $span}] [expr {$die_height / 2.0 + $span}]] {sym_*} \
    south [list [lindex $sample_box 2] $column_left] {cqi_* tpc_* harq_* ring_* test_mode scan_*}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {side range patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
                lassign $range low high
            }
        }
    }
    if {$wanted eq ""} {
        miss "port $name has no side in the floorplan"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        miss "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set side [expr {[um [$box xMin]] <= 0 ? "west" : [um [$box xMax]] >= $die_width ? "east" : [um [$box yMin]] <= 0 ? "south" : [um [$box yMax]] >= $die_height ? "north" : "inside"}]
    set along [expr {$side in {north south} ? $x : $y}]
    if {$side ne $wanted} {
        miss "port $name is on the $side edge, not the $wanted edge"
    } elseif {$along < $low || $along > $high} {
        miss [format "port %s lies at %.1f um on the %s edge, outside %.1f to %.1f um" $name $along $side $low $high]
    }
}

# scan chains
# a chain runs from scan_in[k] through the scan inputs of its flip-flops, across buffers and the
# delay cells of hold repair that the flow may have added, to scan_out[k]
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match -nocase {*buf*} $master] || [string match sg13g2_dlygate* $master]}]
}

proc clock_of {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    return [lsort -unique [lmap clock $clocks {get_name $clock}]]
}

# the scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend found port [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found flop $inst
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# a flip-flop without scan that a metal-only change puts on a chain is reached through the gates of
# its scan multiplexer; check-scan proves that its data input follows the chain in shift mode
proc stage_flops {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_dfrbp* $master] && [[$iterm getMTerm] getName] eq "D"} {
                dict set found [$inst getName] $inst
            } elseif {$depth < 4 && [regexp {^sg13g2_(inv|nand2|nor2|buf)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] [expr {$depth + 1}]
                    }
                }
            }
        }
    }
    return [dict values $found]
}

if {$placed} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            dict set scan_flops [$inst getName] 0
        }
    }
    for {set index 0} {$index <= $core_chains} {incr index} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out "scan_out\[$index\]"
        set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
        set chain {}
        set ended 0
        while {$net ne "NULL" && [llength $chain] <= [dict size $scan_flops]} {
            set next "NULL"
            foreach {kind load} [scan_loads $net] {
                if {$kind eq "port" && $load eq $scan_out} {
                    set ended 1
                } elseif {$kind eq "flop"} {
                    lappend chain $load
                    set next [[$load findITerm Q] getNet]
                }
            }
            if {$ended} {
                break
            }
            if {$next eq "NULL"} {
                set stages [stage_flops $net]
                if {[llength $stages] == 1} {
                    set stage [lindex $stages 0]
                    puts "scan chain $index passes [$stage getName], a flip-flop without scan"
                    set next [[$stage findITerm Q] getNet]
                }
            }
            set net $next
        }
        if {!$ended} {
            miss "scan chain $index does not reach $scan_out"
            continue
        }
        set clocks {}
        foreach inst $chain {
            dict incr scan_flops [$inst getName]
            lappend clocks {*}[clock_of $inst]
        }
        set clocks [lsort -unique $clocks]
        set expected [expr {$index < $core_chains ? "clk" : "ring_clk"}]
        if {$clocks ne $expected} {
            miss "scan chain $index is clocked by {$clocks}, not $expected"
        }
        foreach pattern $::env(FLOW_SYNC_FIRST_STAGES) {
            if {[llength $chain] && [string match $pattern [[lindex $chain end] getName]]} {
                miss "scan chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
            }
        }
        puts "scan chain $index: [llength $chain] flip-flops on $clocks"
    }
    set unchained 0
    dict for {name count} $scan_flops {
        if {$count != 1} {
            incr unchained
        }
    }
    if {$unchained} {
        miss "$unchained scan flip-flops are not on exactly one chain"
    }
}

set total 0
dict for {kind count} $misses {
    if {$count > 5} {
        puts "miss: $count times: $kind"
    }
    incr total $count
}
if {$total} {
    puts "floorplan check: $total misses"
    exit 1
}
puts "floorplan check: pass"
