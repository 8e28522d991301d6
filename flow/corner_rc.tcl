# parasitic corners
# the slow corner is timed with the maximum wire capacitance and the fast corner with the minimum,
# 12% either side of the platform's nominal figures, as the sign-off extraction scales them. The
# clock's wires are estimated on the clock layer given, since the tree is routed on Metal4 and above
# and the platform's clock figure (2.49 ohm/um) put the estimated insertion delay 0.43 ns over the
# extracted one in run r07.
set corner_scales {slow 1.12 fast 0.88}

proc set_corner_rc {clock_layer} {
    global platform corner_scales
    set file [open $platform/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    dict for {corner scale} $corner_scales {
        foreach line $lines {
            set line [string trim $line]
            if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
                continue
            }
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0} {
                lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
            }
            $command {*}$arguments -corner $corner
        }
        set_wire_rc -clock -layer $clock_layer -corner $corner
    }
}

# the extracted SPEF, scaled for each corner by its capacitance unit
proc write_corner_spefs {spef} {
    global corner_scales
    set written {}
    dict for {corner scale} $corner_scales {
        set corner_spef [file rootname $spef]_$corner.spef
        exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $corner_spef
        if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" $corner_spef}]} {
            error "no capacitance unit to scale in $spef"
        }
        dict set written $corner $corner_spef
    }
    return $written
}
