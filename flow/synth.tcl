yosys -import

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# kit cells and macros as black boxes
read_liberty -lib $stdcell_lib
foreach macro $::env(FLOW_MACROS) {
    read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

# rtl
set slang_args [list --top $top -D SYNTHESIS]
foreach dir $::env(FLOW_INCLUDES) {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(FLOW_FILES)
hierarchy -check -top $top

# generic synthesis
# the Kogge-Stone carry map keeps the accumulator adders logarithmic in depth
synth -top $top -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# register names
# each flip-flop takes the name of the bit it drives, so reports, scan chains and equivalence
# checks can refer to RTL names
splitnets
yosys rename -wire t:*DFF*

# mapping
set dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt -purge

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.010"
close $constraints
abc -D $::env(FLOW_PERIOD_PS) -liberty $stdcell_lib -constr $build/abc.constr {*}$dont_use_args
opt_clean -purge

# ties and port buffers
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# cell and area report
set liberty_args [list -liberty $stdcell_lib]
foreach macro $::env(FLOW_MACROS) {
    lappend liberty_args -liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}
tee -q -o $build/synth_stat.txt stat {*}$liberty_args

set stat [open $build/synth_stat.txt]
set cells 0
set buffers 0
set ties 0
set flops 0
set area 0.0
while {[gets $stat line] >= 0} {
    if {![regexp {^\s+(\d+)\s+([\d.eE+-]+)\s+(\S+)$} $line -> count cell_area cell]} {
        continue
    }
    if {![string match sg13g2_* $cell] && ![string match RM_* $cell]} {
        continue
    }
    incr cells $count
    if {[string match sg13g2_buf_* $cell]} {
        incr buffers $count
    } elseif {[string match sg13g2_tie* $cell]} {
        incr ties $count
    } elseif {[string match sg13g2_*df* $cell]} {
        incr flops $count
    }
}
close $stat

set report [open $build/1_synth.rpt w]
puts $report "cells $cells"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "logic_cells [expr {$cells - $buffers - $ties}]"
puts $report "flip_flops $flops"
close $report
