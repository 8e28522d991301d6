source $::env(FLOW_DIR)/setup.tcl
load_stage 4_pdn

# global placement
# scan_en is held low while the cells are spread, because its net reaches every flip-flop
# unbuffered until repair and would otherwise take the timing-driven net weights
set_case_analysis 0 [get_ports scan_en]
global_placement -density $::env(FLOW_PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1
unset_case_analysis [get_ports scan_en]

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

for {set index 0} {$index < 8} {incr index} {
    if {[chain_clock $index] eq "ring_clk"} {
        swap_ports "scan_in\[$index\]" "scan_in\[8\]"
        swap_ports "scan_out\[$index\]" "scan_out\[8\]"
    }
}

write_db $build/5_global_place.odb
estimate_parasitics -placement
report_stage 5_global_place
