proc spare_kind {master} {
    regsub {_[0-9]+$} [regsub {^sg13g2_} $master ""] "" kind
    return $kind
}

# the row nearest to y that holds the whole span from x_min to x_max
proc spare_row {block x_min x_max y} {
    set best NULL
    set best_gap 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x_min || [$box xMax] < $x_max} {
            continue
        }
        set gap [expr {abs([$box yMin] - $y)}]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $row
            set best_gap $gap
        }
    }
    return $best
}

# spare gates for metal-only changes
# a group of the FLOW_SPARE_GROUP cells (master and count pairs) and one FLOW_SPARE_TIE cell is
# placed at each point of an even grid over the core, unless the group and its margin would reach
# a blockage (the keep-out or a macro halo) or a macro. The tie cell holds every input low, so a
# spare flip-flop sits in reset with its clock stopped. Outputs stay open.
proc insert_spare_cells {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set margin [ord::microns_to_dbu $::env(FLOW_SPARE_MARGIN)]
    lassign [split $::env(FLOW_SPARE_TIE) /] tie_name tie_pin

    # group
    set tie_master [$db findMaster $tie_name]
    if {$tie_master eq "NULL"} {
        error "spare cells: no master $tie_name"
    }
    set group_width [$tie_master getWidth]
    set masters {}
    foreach {name count} $::env(FLOW_SPARE_GROUP) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare cells: no master $name"
        }
        for {set n 0} {$n < $count} {incr n} {
            lappend masters $master $n
            incr group_width [$master getWidth]
        }
    }

    # places to avoid
    set boxes {}
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }

    # an empty FLOW_SPARE_CLOCK ties the flip-flops' clocks too
    set clock_net NULL
    if {$::env(FLOW_SPARE_CLOCK) ne ""} {
        set clock_net [[$block findBTerm $::env(FLOW_SPARE_CLOCK)] getNet]
    }

    set core [$block getCoreArea]
    set rows $::env(FLOW_SPARE_ROWS)
    set columns $::env(FLOW_SPARE_COLUMNS)
    set pitch_x [expr {[$core dx] / $columns}]
    set pitch_y [expr {[$core dy] / $rows}]
    set spares {}
    set clocked {}
    set tie_nets {}
    set skipped {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x_min [expr {[$core xMin] + $column * $pitch_x + ($pitch_x - $group_width) / 2}]
            set x_max [expr {$x_min + $group_width}]
            set y [expr {[$core yMin] + $row * $pitch_y + $pitch_y / 2}]
            set blocked 0
            foreach box $boxes {
                if {$x_min - $margin < [$box xMax] && $x_max + $margin > [$box xMin] &&
                    $y - $margin < [$box yMax] && $y + $margin > [$box yMin]} {
                    set blocked 1
                    break
                }
            }
            set site_row [expr {$blocked ? "NULL" : [spare_row $block $x_min $x_max $y]}]
            if {$site_row eq "NULL"} {
                lappend skipped ${row}_$column
                continue
            }
            set row_box [$site_row getBBox]
            set site_width [[$site_row getSite] getWidth]
            set x [expr {[$row_box xMin] + ($x_min - [$row_box xMin]) / $site_width * $site_width}]
            set prefix spare_${row}_$column

            set tie [odb::dbInst_create $block $tie_master ${prefix}_[spare_kind $tie_name]]
            set net [odb::dbNet_create $block ${prefix}_tie]
            [$tie findITerm $tie_pin] connect $net
            set group [list $tie]
            foreach {master n} $masters {
                set inst [odb::dbInst_create $block $master ${prefix}_[spare_kind [$master getName]]_$n]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    if {$clock_net ne "NULL" && [get_property $pin is_register_clock]} {
                        $iterm connect $clock_net
                        lappend clocked $inst
                    } else {
                        $iterm connect $net
                    }
                }
                lappend group $inst
            }
            foreach inst $group {
                $inst setOrient [$site_row getOrient]
                $inst setLocation $x [$row_box yMin]
                $inst setPlacementStatus PLACED
                incr x [[$inst getMaster] getWidth]
                lappend spares $inst
            }
            lappend tie_nets $net
        }
    }

    # do-not-touch marks
    # global_connect skips marked cells, so the supplies are connected first. A clocked flip-flop
    # stays unmarked, because the clock tree must move its clock pin onto a leaf net and a marked
    # cell's pins cannot be reconnected (ODB-0369).
    global_connect
    foreach inst $spares {
        if {$inst ni $clocked} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts "spare cells: [llength $tie_nets] groups, [llength $spares] cells, [llength $clocked] clocked,\
          [llength $skipped] grid points blocked ($skipped)"
}
