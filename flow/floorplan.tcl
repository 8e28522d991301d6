source $::env(FLOW_DIR)/setup.tcl

read_physical
read_verilog $build/synth.v
link_design $::env(FLOW_TOP)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_constraints
check_constrained

# area entering placement
# every flip-flop is counted at the size of its scan twin, which replaces it before placement
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    if {[string match sg13g2_df* [$master getName]]} {
        set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# outline
# the outline is the one frozen with the RTL, so a change of synthesis moves the utilization and
# never the die
set margin $::env(FLOW_CORE_MARGIN)
set die_width $::env(FLOW_DIE_WIDTH)
set die_height $::env(FLOW_DIE_HEIGHT)
puts [format "cell area %.0f um2, macro area %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# tracks
# the cells sit on a 0.48 by 0.42 um grid, which the platform's own tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

# keep-out
# the chip's PLL sits in the north-west corner, so the block holds no cell, pin or wire there
set keepout_right [expr {$die_width / 5.0}]
set keepout_bottom [expr {$die_height * 3.0 / 4.0}]
set keepout [list [ord::microns_to_dbu 0] [ord::microns_to_dbu $keepout_bottom] \
                  [ord::microns_to_dbu $keepout_right] [ord::microns_to_dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
}

# macros
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_at {pattern x y orientation} {
    set inst [find_macro $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc macro_size {pattern} {
    set master [[find_macro $pattern] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set halo $::env(FLOW_MACRO_HALO)
set channel $::env(FLOW_BANK_CHANNEL)
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign [macro_size u_sample_buffer*] sample_width sample_height
lassign [macro_size u_bank_0_0*] bank_width bank_height
lassign [macro_size u_scch_0*] scch_width scch_height

# sample buffer in the south-west corner, pins facing north
place_at u_sample_buffer* [expr {$core_left + $halo}] [expr {$core_bottom + $halo}] MX

# east column, cell 1 from the top
# the two banks of a cell face each other across their channel, and the HS-SCCH buffer sits at the
# column's west end facing the middle band
set column_left [expr {$core_right - $halo - $bank_width}]
set y [expr {$core_top - $halo - $bank_height}]
place_at u_bank_1_0* $column_left $y R0
set y [expr {$y - $channel - $bank_height}]
place_at u_bank_1_1* $column_left $y MX
set y [expr {$y - 2 * $halo - $scch_height}]
place_at u_scch_1* $column_left $y R0

# east column, cell 0 mirrored from the bottom
set y [expr {$core_bottom + $halo}]
place_at u_bank_0_0* $column_left $y MX
set y [expr {$y + $bank_height + $channel}]
place_at u_bank_0_1* $column_left $y R0
set y [expr {$y + $bank_height + 2 * $halo}]
place_at u_scch_0* $column_left $y MX

# halos
# rows are cut under each macro and its halo, and the halo is also a placement blockage so that
# global placement keeps cells out of it
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set reach [ord::microns_to_dbu $halo]
        odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    }
}

# rows under the keep-out
# the rows beside it start three sites east of its edge, since a cell's n-well reaches past the cell
# (r08: the wells of the first cells east of it lay 0.05 um inside)
set keepout_gap [ord::microns_to_dbu 1.44]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout 1] || [$box xMin] >= [lindex $keepout 2]} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set x [expr {max([$box xMin], [lindex $keepout 2] + $keepout_gap)}]
    set x [expr {[$box xMin] + ($x - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
    set sites [expr {([$box xMax] - $x) / $site_width}]
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $origin_y $orientation HORIZONTAL $sites $site_width
    }
}

# pins
# clock and reset enter on the north edge beside the keep-out, samples on the west edge just
# above the sample buffer, symbols at mid-height of the east edge, and the status, ring and test
# ports on the south edge between the sample buffer and the east column
proc ports {args} {
    foreach pattern $args {
        if {![llength [get_ports -quiet $pattern]]} {
            error "no port matches $pattern"
        }
    }
    return $args
}

set pin_span $::env(FLOW_PIN_SPAN)
set north_start [expr {$keepout_right + $halo}]
set_io_pin_constraint -pin_names [ports clk rst_n] \
    -region top:$north_start-[expr {$north_start + $pin_span}]
set west_start [expr {$core_bottom + 2 * $halo + $sample_height}]
set_io_pin_constraint -pin_names [ports smp_*] \
    -region left:$west_start-[expr {$west_start + $pin_span}]
set east_start [expr {$die_height / 2.0 - $pin_span / 2.0}]
set_io_pin_constraint -pin_names [ports sym_*] \
    -region right:$east_start-[expr {$east_start + $pin_span}]

set slot_left [expr {$core_left + 2 * $halo + $sample_width}]
set slot_right [expr {$column_left - $halo}]
set slot_third [expr {($slot_right - $slot_left) / 3.0}]
set_io_pin_constraint -pin_names [ports ring_*] \
    -region bottom:$slot_left-[expr {$slot_left + $slot_third}]
set_io_pin_constraint -pin_names [ports test_mode scan_*] \
    -region bottom:[expr {$slot_left + $slot_third}]-[expr {$slot_left + 2 * $slot_third}]
set_io_pin_constraint -pin_names [ports cqi_* tpc_* harq_*] \
    -region bottom:[expr {$slot_left + 2 * $slot_third}]-$slot_right

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 \
    -exclude top:0-[expr {$keepout_right + 1}] -exclude left:[expr {$keepout_bottom - 1}]-$die_height

write_db $build/2_floorplan.odb
report_stage 2_floorplan
