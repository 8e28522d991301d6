# accumulator file region
# the file's named cells and the unnamed logic between its entries (read mux, adder, saturation,
# write select) are fenced together, because the loop logic alone would otherwise be spread with
# the rest of the die and the loop wires grow with it
proc accumulator_loop_cells {} {
    set block [ord::get_db_block]
    set entry_q {}
    set entry_d {}
    foreach inst [$block getInsts] {
        if {[string match {u_acc.*entry_*} [$inst getName]] && [sequential $inst]} {
            lappend entry_q [[$inst findITerm Q] getNet]
            lappend entry_d [[$inst findITerm D] getNet]
        }
    }
    set fanout [combinational_cone $entry_q output]
    set fanin [combinational_cone $entry_d input]
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_acc.* $name] || ([dict exists $fanout $name] && [dict exists $fanin $name])} {
            lappend cells $inst
        }
    }
    return $cells
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(sdf|df|dl|lgcp|slgcp)} [$master getName]]}]
}

# walks from the given nets through combinational cells, forward to their outputs or back to their
# inputs, and stops at registers, latches, clock gates and macros
proc combinational_cone {nets direction} {
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$direction eq "output" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                if {[sequential $inst] || [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                foreach pin [$inst getITerms] {
                    set pin_net [$pin getNet]
                    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {$direction eq "output" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
                        lappend next $pin_net
                    }
                }
            }
        }
        set nets $next
    }
    return $seen
}

# the region is a rectangle around FLOW_ACC_REGION_CENTER, sized from its cells at
# FLOW_ACC_REGION_DENSITY with FLOW_ACC_REGION_ASPECT as width over height, on the site grid
proc create_accumulator_region {} {
    set block [ord::get_db_block]
    set cells [accumulator_loop_cells]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set region_area [expr {$area / $::env(FLOW_ACC_REGION_DENSITY)}]
    set width [expr {sqrt($region_area * $::env(FLOW_ACC_REGION_ASPECT))}]
    set height [expr {$region_area / $width}]

    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set core [$block getCoreArea]
    lassign $::env(FLOW_ACC_REGION_CENTER) center_x center_y
    set sites [expr {int(ceil([ord::microns_to_dbu $width] / double($site_width)))}]
    set rows [expr {int(ceil([ord::microns_to_dbu $height] / double($row_height)))}]
    set x_min [expr {[$core xMin] + round(([ord::microns_to_dbu $center_x] - [$core xMin]) / double($site_width) - $sites / 2) * $site_width}]
    set y_min [expr {[$core yMin] + round(([ord::microns_to_dbu $center_y] - [$core yMin]) / double($row_height) - $rows / 2) * $row_height}]
    set x_max [expr {$x_min + $sites * $site_width}]
    set y_max [expr {$y_min + $rows * $row_height}]

    set region [odb::dbRegion_create $block acc_region]
    $region setRegionType $::env(FLOW_ACC_REGION_TYPE)
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region acc_group]
    foreach inst $cells {
        $group addInst $inst
    }
    utl::info FLW 1 [format "accumulator region (%.2f %.2f) (%.2f %.2f) um, %d cells of %.0f um2 at %.1f%% density" \
        [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max] \
        [llength $cells] $area [expr {100.0 * $area / ([ord::dbu_to_microns [expr {$x_max - $x_min}]] * [ord::dbu_to_microns [expr {$y_max - $y_min}]])}]]
}

# the placer counts every placement blockage of the die against the region's own free area, and a
# region of 0.2 mm2 then has less than none left (GPL-0302, then GPL-0307 divergence). The
# blockages lie where the rows are already cut, so they are lifted for global placement alone and
# put back after it.
proc lift_placement_blockages {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
    return $boxes
}

proc restore_placement_blockages {boxes} {
    set block [ord::get_db_block]
    foreach box $boxes {
        odb::dbBlockage_create $block {*}$box
    }
}

proc release_accumulator_region {} {
    set block [ord::get_db_block]
    set group [$block findGroup acc_group]
    if {$group ne "NULL"} {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    set region [$block findRegion acc_region]
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}
