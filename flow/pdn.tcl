source $::env(FLOW_DIR)/setup.tcl
load_stage 3_scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard cell grid
# Metal1 rails under every row and TopMetal1 straps that are the block's supply pins, with nothing
# on TopMetal2, which belongs to the chip
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(FLOW_STRAP_WIDTH) -pitch $::env(FLOW_STRAP_PITCH) \
    -offset $::env(FLOW_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid
# the SRAMs have their supply pins upright on Metal4, so Metal5 straps cross every macro and meet
# the TopMetal1 straps above it
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -voltage_domains Core
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply checks
set unconnected 0
foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
report_stage 4_pdn
