source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(FLOW_METAL_THREADS)
set start $::env(FLOW_METAL_START)
set stage $::env(FLOW_METAL_STAGE)
set top_layer $::env(FLOW_METAL_TOP_LAYER)
set step [expr {[info exists ::env(FLOW_METAL_STEP)] ? $::env(FLOW_METAL_STEP) : "main"}]

proc changed_nets {} {
    set file [open $::env(FLOW_METAL_NETS)]
    set names [lsort -unique [lsearch -all -inline -not [lmap line [split [read $file] "\n"] {string trim $line}] ""]]
    close $file
    if {![llength $names]} {
        error "metal route: $::env(FLOW_METAL_NETS) names no net"
    }
    set nets {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "metal route: changed net $name does not exist"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            error "metal route: changed net $name is a supply or special net"
        }
        lappend nets $net
    }
    return $nets
}

# routing levels from Metal1 up to the top layer of the change, cut layers included
proc allowed_layers {} {
    global top_layer
    set tech [[ord::get_db] getTech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set names {}
    foreach layer [$tech getLayers] {
        set type [$layer getType]
        if {$type eq "ROUTING" && [$layer getRoutingLevel] <= $limit} {
            lappend names [$layer getName]
        } elseif {$type eq "CUT" && [$layer getUpperLayer] ne "NULL" &&
                  [[$layer getUpperLayer] getRoutingLevel] <= $limit && [[$layer getLowerLayer] getRoutingLevel] >= 1} {
            lappend names [$layer getName]
        }
    }
    return $names
}

# boxes of a via shape in the wire, as {layer x_min y_min x_max y_max}
proc via_boxes {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                           [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

# wire shapes of a net as {layer x_min y_min x_max y_max via}, every box of a via carrying its index
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set via 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                incr via
                foreach box [via_boxes $shape] {
                    lappend shapes [list [[lindex $box 0] getName] {*}[lrange $box 1 end] $via]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
        }
    }
    return $shapes
}

# connected parts of a net, from its wire shapes and its terminals' shapes, where shapes on one
# layer that overlap or abut are joined and a via joins its own boxes
proc find_root {parents node} {
    while {[lindex $parents $node] != $node} {
        set node [lindex $parents $node]
    }
    return $node
}

proc connected_parts {shapes terms} {
    set items {}
    set nodes 0
    set vias [dict create]
    foreach shape $shapes {
        lassign $shape layer x_min y_min x_max y_max via
        if {$via > 0 && [dict exists $vias $via]} {
            set node [dict get $vias $via]
        } else {
            set node $nodes
            incr nodes
            if {$via > 0} {
                dict set vias $via $node
            }
        }
        lappend items [list $node $layer $x_min $y_min $x_max $y_max]
    }
    foreach term $terms {
        foreach box [lindex $term 1] {
            lappend items [list $nodes {*}$box]
        }
        incr nodes
    }
    set parents {}
    for {set node 0} {$node < $nodes} {incr node} {
        lappend parents $node
    }
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $items $i] a layer x_min y_min x_max y_max
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $items $j] b other_layer other_x_min other_y_min other_x_max other_y_max
            if {$other_layer ne $layer || $other_x_min > $x_max || $x_min > $other_x_max ||
                $other_y_min > $y_max || $y_min > $other_y_max} {
                continue
            }
            set root_a [find_root $parents $a]
            set root_b [find_root $parents $b]
            if {$root_a != $root_b} {
                lset parents $root_a $root_b
            }
        }
    }
    set roots {}
    for {set node 0} {$node < $nodes} {incr node} {
        lappend roots [find_root $parents $node]
    }
    return [llength [lsort -unique $roots]]
}

proc run_session {step} {
    global build stage
    set log $build/${stage}_$step.log
    set failed [catch {exec env FLOW_METAL_STEP=$step openroad -no_init -no_splash -exit \
                           $::env(FLOW_DIR)/metal_route.tcl > $log 2>@1}]
    set file [open $log]
    set lines [split [read $file] "\n"]
    close $file
    if {$failed} {
        puts [join [lsearch -all -inline -regexp $lines {^(error|Error|\[ERROR)}] "\n"]
        error "metal route: the $step session failed ($log)"
    }
    puts [join [lsearch -all -inline -regexp $lines {^(metal route|compare):}] "\n"]
}

# the scratch session
# the held nets become special nets whose wires are special shapes, which the router keeps as
# obstructions. Given ordinary wires, it also moves neighbours and the clock trunks, whatever their
# wire type or do-not-touch mark. The shapes are typed as core wiring, because the router extends an
# untyped special shape by half its width at both ends. The session reads the start as DEF, which
# has no routing guides: the held nets' guides in the database reach above the top layer of the
# change and stop detailed routing (DRT-0155).
if {$step eq "route"} {
    read_physical
    read_def $build/${stage}_start.def
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set changed [changed_nets]

    # held nets
    set held 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {$net in $changed} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            continue
        }
        if {[$net isSpecial]} {
            continue
        }
        $net setSpecial
        incr held
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [$path_shape cget -point]
                    odb::dbSBox_create $special $via [$point getX] [$point getY] COREWIRE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] COREWIRE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    # the path iterator leaves out the wires' patches, so they come from the DEF
    set file [open $build/${stage}_patches.txt]
    set patches 0
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line " "] name layer x_min y_min x_max y_max
        set special [lindex [[$block findNet $name] getSWires] 0]
        odb::dbSBox_create $special [$tech findLayer $layer] $x_min $y_min $x_max $y_max COREWIRE
        incr patches
    }
    close $file
    puts "metal route: [llength $changed] changed nets, $held nets held with $patches patches"

    # global routing
    # Metal1 is open to the change as well: a spare's output pin under a held Metal2 wire can only
    # be left on Metal1
    set bottom_layer $::env(FLOW_METAL_BOTTOM_LAYER)
    set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
    set_global_routing_layer_adjustment Metal2 $::env(FLOW_ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(FLOW_ADJUST_METAL3)
    global_route -congestion_iterations 50 -congestion_report_file $build/${stage}_congestion.rpt -verbose

    # antennas on the global routes
    # a long run that breaks the antenna rule is lifted to the layer above by a jumper; a diode
    # would change the base layers
    repair_antennas -jumper_only -iterations 3 -ratio_margin 30

    # detailed routing
    detailed_route -droute_end_iter $::env(FLOW_METAL_ROUTE_ITERATIONS) -output_drc $build/${stage}_drc.rpt \
        -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $build/${stage}_antennas.rpt]
    write_def $build/${stage}_routed.def
    if {$violations > 0} {
        error "metal route: detailed routing left $violations violations ($build/${stage}_drc.rpt)"
    }
    if {$antennas > 0} {
        error "metal route: $antennas changed nets break the antenna rule ($build/${stage}_antennas.rpt)"
    }
    exit
}

# checks of the result
if {$step eq "check"} {
    read_db $build/${stage}_unchecked.odb
    set block [ord::get_db_block]
    set changed [changed_nets]
    set allowed [allowed_layers]
    set faults 0

    # held nets and the other sections, by their DEF entries
    set kit_lef $kit/sg13g2_stdcell/lef
    if {[catch {exec python3 $::env(FLOW_DIR)/metal_splice.py compare --start $build/${stage}_start.def \
                    --result $build/${stage}_unchecked.def --nets $::env(FLOW_METAL_NETS) \
                    --lef $kit_lef/sg13g2_tech.lef --layers {*}$allowed} output]} {
        puts $output
        incr faults
    } else {
        puts $output
    }

    # connections, layers and antennas of the changed nets
    foreach net $changed {
        set name [$net getName]
        set shapes [wire_shapes $net]
        set terms {}
        foreach iterm [$net getITerms] {
            set boxes {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer box
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lappend terms [list [$iterm getName] $boxes]
        }
        foreach bterm [$net getBTerms] {
            set boxes {}
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend terms [list [$bterm getName] $boxes]
        }
        foreach shape $shapes {
            if {[lindex $shape 0] ni $allowed} {
                puts "error: changed net $name has a shape on [lindex $shape 0]"
                incr faults
                break
            }
        }
        set parts [connected_parts $shapes $terms]
        if {$parts > 1} {
            puts "error: changed net $name is in $parts parts"
            incr faults
        }
        set antennas [check_antennas -net $name]
        if {$antennas > 0} {
            puts "error: changed net $name breaks the antenna rule"
            incr faults
        }
        puts "metal route: $name, [llength $terms] terminals, [llength $shapes] shapes, $parts connected parts"
    }

    # design rules around the changed nets
    # the checker reads the routing guides too, and the held nets' guides reach above the top layer
    # of the change (DRT-0155), so it is given the flow's whole range
    set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
        -clock $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
    set margin [ord::microns_to_dbu 5]
    foreach net $changed {
        set shapes [wire_shapes $net]
        if {![llength $shapes]} {
            continue
        }
        set x_min [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
        set y_min [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
        set x_max [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
        set y_max [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
        drt::check_drc -box [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                                 [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
            -output_file $build/${stage}_drc_check.rpt
        set file [open $build/${stage}_drc_check.rpt]
        set violations [regexp -all -line {^violation type} [read $file]]
        close $file
        if {$violations > 0} {
            puts "error: $violations design rule violations around changed net [$net getName]"
            incr faults
        }
    }

    # held nets without wires
    # a net that was left off the list after the change took its wires would stay open
    foreach net [$block getNets] {
        if {[$net isSpecial] || $net in $changed || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            puts "error: held net [$net getName] has no wires"
            incr faults
        }
    }

    if {$faults > 0} {
        error "metal route: $faults faults in the result"
    }
    exit
}

# the stage
read_db $build/$start.odb
set block [ord::get_db_block]
set changed [changed_nets]
set allowed [allowed_layers]

# wires that the change drops
# a changed net loses its wires before it is routed again, so any of them above the top layer
# would change a held mask
foreach net $changed {
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] ni $allowed} {
            error "metal route: changed net [$net getName] has wires on [lindex $shape 0] that would be lost"
        }
    }
}
write_def $build/${stage}_start.def
puts [exec python3 $::env(FLOW_DIR)/metal_splice.py patches --start $build/${stage}_start.def \
          --nets $::env(FLOW_METAL_NETS) --output $build/${stage}_patches.txt]

run_session route
puts [exec python3 $::env(FLOW_DIR)/metal_splice.py wires --start $build/${stage}_start.def \
          --routed $build/${stage}_routed.def --nets $::env(FLOW_METAL_NETS) \
          --lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef --output $build/${stage}_wires.txt]

# the changed nets' wires into the start
# read_def -incremental leaves the wiring of existing nets out, so the wires are encoded here from
# the scratch session's DEF, and the start keeps everything else, do-not-touch marks included. The
# changed nets' routing guides go too, since they describe the old wires.
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
set net NULL
set file [open $build/${stage}_wires.txt]
foreach line [split [string trim [read $file]] "\n"] {
    set words [split $line " "]
    switch [lindex $words 0] {
        net {
            if {$net ne "NULL"} {
                $encoder end
            }
            set net [$block findNet [lindex $words 1]]
            $encoder begin [odb::dbWire_create $net]
        }
        path {
            lassign $words - layer_name type taper
            set layer [$tech findLayer $layer_name]
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL" && $taper eq ""} {
                $encoder newPath $layer $type [$rule getLayerRule $layer]
            } else {
                $encoder newPath $layer $type
            }
        }
        point {
            $encoder addPoint {*}[lrange $words 1 end]
        }
        via {
            set via [$tech findVia [lindex $words 1]]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                $encoder addVia [$block findVia [lindex $words 1]]
            }
        }
        rect {
            $encoder addRect {*}[lrange $words 1 end]
        }
    }
}
close $file
if {$net ne "NULL"} {
    $encoder end
}
write_db $build/${stage}_unchecked.odb
write_def $build/${stage}_unchecked.def

run_session check
file rename -force $build/${stage}_unchecked.odb $build/$stage.odb
file rename -force $build/${stage}_unchecked.def $build/$stage.def
