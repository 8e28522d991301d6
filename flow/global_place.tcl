source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/regions.tcl
load_stage 4_pdn

# accumulator file region
create_accumulator_region

# global placement
# scan_en is held low while the cells are spread, because its net reaches every flip-flop
# unbuffered until repair and would otherwise take the timing-driven net weights
set_case_analysis 0 [get_ports scan_en]
set blockages [lift_placement_blockages]
global_placement -density $::env(FLOW_PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1
restore_placement_blockages $blockages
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

# no chain ends on a synchronizer's first stage
# the chains are ordered by placement, so a reset synchronizer's first stage can come last (trial t9:
# chain 2 ended on u_rst_core.u_sync.stage1), and sign-off's crossing check fails a chain that ends
# there. Such a stage changes places with the flip-flop before it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

for {set index 0} {$index <= 8} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set last_net [$port getNet]
    set last [driver_of $last_net]
    if {$last eq ""} {
        error "scan_out\[$index\] has no driving flip-flop"
    }
    set first_stage 0
    foreach pattern $::env(FLOW_SYNC_FIRST_STAGES) {
        if {[string match $pattern [$last getName]]} {
            set first_stage 1
        }
    }
    if {!$first_stage} {
        continue
    }
    set last_scan [$last findITerm SCD]
    set before_net [$last_scan getNet]
    set before [driver_of $before_net]
    if {$before eq "" || [$before findITerm SCD] eq "NULL"} {
        error "scan chain $index ends on [$last getName] with no scan flip-flop before it"
    }
    set before_scan [$before findITerm SCD]
    set earlier_net [$before_scan getNet]
    $last_scan disconnect
    $before_scan disconnect
    $last_scan connect $earlier_net
    $before_scan connect $last_net
    $port disconnect
    $port connect $before_net
    puts "scan chain $index: [$last getName] moved ahead of [$before getName] at the chain's end"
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
