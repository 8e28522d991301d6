source $::env(FLOW_DIR)/setup.tcl
load_stage 4_pdn

# global placement
# scan_en is held low while the cells are spread, because its net reaches every flip-flop
# unbuffered until repair and would otherwise take the timing-driven net weights
set_case_analysis 0 [get_ports scan_en]
global_placement -density $::env(FLOW_PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1
unset_case_analysis [get_ports scan_en]

# accumulator file
# the accumulator loop sets the period, so after the first placement the file's flip-flops are drawn
# into one compact array, centred where that placement spread them, and held there while the whole
# placement is run again from there, so that the read and add logic follows them
proc acc_key {name} {
    if {[regexp {g_entry\\?\[([0-9]+)\\?\]\.entry_([iq])\\?\[([0-9]+)\\?\]} $name -> entry part bit]} {
        return [format "%s %04d %04d" $part $bit $entry]
    }
    return "z $name"
}

set acc_flops {}
set acc_area 0.0
set acc_x 0.0
set acc_y 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]] && [string match u_acc.* [$inst getName]]} {
        lappend acc_flops [list [acc_key [$inst getName]] $inst]
        set acc_area [expr {$acc_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set box [$inst getBBox]
        set acc_x [expr {$acc_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set acc_y [expr {$acc_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
}
set acc_flops [lsort -index 0 $acc_flops]

# one slice for each bit of the entries, holding that bit of every entry, so that the read mux and
# the write data of a bit stay within its slice and the carry runs from slice to slice
set slices {}
set slice {}
set previous ""
foreach item $acc_flops {
    set key [lrange [lindex $item 0] 0 1]
    if {[llength $slice] && ($key ne $previous || [llength $slice] == 44)} {
        lappend slices $slice
        set slice {}
    }
    lappend slice [lindex $item 1]
    set previous $key
}
lappend slices $slice

set side [expr {sqrt($acc_area / $::env(FLOW_ACC_DENSITY))}]
set blocks [expr {int(ceil(sqrt([llength $slices])))}]
set block_size [expr {$side / $blocks}]
set core [$block getCoreArea]
set east_limit [ord::dbu_to_microns [$core xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match u_sample_buffer* [$inst getName]]} {
        set east_limit [expr {min($east_limit, [ord::dbu_to_microns [[$inst getBBox] xMin]] - $::env(FLOW_MACRO_HALO))}]
    }
}
set left [expr {$acc_x / [llength $acc_flops] - $side / 2}]
set bottom [expr {$acc_y / [llength $acc_flops] - $side / 2}]
set left [expr {max([ord::dbu_to_microns [$core xMin]], min($left, $east_limit - $side))}]
set bottom [expr {max([ord::dbu_to_microns [$core yMin]], min($bottom, [ord::dbu_to_microns [$core yMax]] - $side))}]
set column_pitch [expr {$block_size / 4}]
set row_pitch [expr {$block_size / 11}]
set slot 0
foreach slice $slices {
    set row [expr {$slot / $blocks}]
    set column [expr {$row % 2 ? $blocks - 1 - $slot % $blocks : $slot % $blocks}]
    set place 0
    foreach inst $slice {
        set x [expr {$left + $column * $block_size + ($place % 4) * $column_pitch}]
        set y [expr {$bottom + $row * $block_size + ($place / 4) * $row_pitch}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        incr place
    }
    incr slot
}
puts [format "accumulator file: %d flip-flops in a %.0f um square at %.0f %.0f um" [llength $acc_flops] $side $left $bottom]

set_case_analysis 0 [get_ports scan_en]
global_placement -skip_initial_place -density $::env(FLOW_PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1
unset_case_analysis [get_ports scan_en]
foreach item $acc_flops {
    [lindex $item 1] setPlacementStatus PLACED
}

# scan chains
# eight chains in the core domain and one in the ring domain, ordered by placement. The ring
# chain is then moved to scan_in[8] and scan_out[8].
set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set_dft_config -max_chains 8 -max_length [expr {($flops + 7) / 8}] -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

proc chain_clock {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [get_name [lindex [get_property [get_pins [[$iterm getInst] getName]/CLK] clocks] 0]]
        }
    }
    return ""
}

# chain ends
# a scan output port moves with its chain's last flip-flop, whose net also feeds the logic, while a
# scan input keeps its own net and the first flip-flops change sides, so that every port stays on the
# net of its own name
proc swap_ports {first second} {
    set first_term [$::block findBTerm $first]
    set second_term [$::block findBTerm $second]
    set first_net [$first_term getNet]
    set second_net [$second_term getNet]
    $first_term disconnect
    $second_term disconnect
    $first_term connect $second_net
    $second_term connect $first_net
}

proc swap_loads {first second} {
    set first_net [[$::block findBTerm $first] getNet]
    set second_net [[$::block findBTerm $second] getNet]
    set first_loads [$first_net getITerms]
    set second_loads [$second_net getITerms]
    foreach iterm $first_loads {
        $iterm disconnect
        $iterm connect $second_net
    }
    foreach iterm $second_loads {
        $iterm disconnect
        $iterm connect $first_net
    }
}

for {set index 0} {$index < 8} {incr index} {
    if {[chain_clock $index] eq "ring_clk"} {
        swap_loads "scan_in\[$index\]" "scan_in\[8\]"
        swap_ports "scan_out\[$index\]" "scan_out\[8\]"
    }
}

# tied scan outputs
# the netlist drove each scan output low until the chains were stitched, and those drivers now feed
# nets without loads, named like the ports, which the written netlist would merge with them
for {set index 0} {$index <= 8} {incr index} {
    set net [$block findNet "scan_out\[$index\]"]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "net [$net getName] has a load"
        }
        set driver [$iterm getInst]
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {[llength [$input_net getITerms]] == 1} {
            set tie [[lindex [$input_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input_net
        }
    }
    odb::dbNet_destroy $net
}

write_db $build/5_global_place.odb
estimate_parasitics -placement
report_stage 5_global_place
