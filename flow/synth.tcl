yosys -import

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
# the platform's standard-cell Liberty, which sign-off reads
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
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

# register marks
# the frontend flattens the design, so a register's net also carries the names of its aliases in
# other modules and at the top. Each register's own wire is marked while its flip-flops still drive
# it, so that the clean-up after synthesis keeps that name and the flip-flops are named after it.
setattr -set register_name 1 {t:$*dff*} {%co1:+[Q]} w:* %i

# the write-mask registers of a memory wrapper hold equal values and have no reset. They are kept
# apart, because one merged flip-flop cannot stand for 32 that may power up apart.
setattr -set keep 1 w:*wmask_q {%ci1:+[Q]} {t:$*dff*} %i

# equal registers
# opt_merge joins flip-flops that always hold equal values (the step pulse of each finger), and
# wreduce joins the copies of a sign bit within one cell, so the comparison with the rtl finds no
# partner for the bits that go. Every flip-flop is split into single bits, which wreduce leaves
# alone, and kept while synthesis runs. Unread ones are removed after it.
simplemap {t:$*dff*}
setattr -set keep 1 {t:$_*DFF*}

# generic synthesis
# the Kogge-Stone carry map keeps the accumulator adders logarithmic in depth
# state registers keep their rtl encoding, so that the netlist can be compared with the rtl bit by bit
synth -top $top -flatten -booth -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
setattr -unset keep {t:$_*DFF*}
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

# accumulator loop
# the loop from the entry registers back to their inputs is mapped first and on its own, for delay,
# without the complex gates that the kit has in one drive only, so that repair can size or buffer
# every stage of the adder and saturation. Only a22oi_1 is kept, since it forms the read mux's first
# level, next to the entry registers, with one load each.
set loop_cells {c:u_acc.g_entry*entry_* %ci*:-[CLK,RESET_B,Q,Q_N] c:u_acc.g_entry*entry_* %d}
select -assert-min 1000 {*}$loop_cells
set loop_delay 3000
set loop_dont_use_args $dont_use_args
foreach cell {sg13g2_a221oi_1 sg13g2_nand3_1 sg13g2_nand3b_1 sg13g2_nand4_1 sg13g2_o21ai_1 sg13g2_mux4_1 sg13g2_xor2_1 sg13g2_xnor2_1} {
    lappend loop_dont_use_args -dont_use $cell
}
set loop_script "+strash;&get,-n;&st;&syn2;&if,-g;&st;&synch2;&if,-g;&st;&dch,-f;&nf,-D,$loop_delay;&put;buffer,-p;upsize,-D,$loop_delay;dnsize,-D,$loop_delay;stime,-p"
abc -D $loop_delay -liberty $stdcell_lib -constr $build/abc.constr -script $loop_script {*}$loop_dont_use_args {*}$loop_cells
opt_clean -purge

# rest of the design
# mapped for delay as well, against the logic that the 6.510 ns budget leaves once wire, clock to Q,
# setup, skew and variation are taken off (Gimpo-RAKE specification, Speed grades). With the stock
# script at the clock period ABC recovers area on every cone that meets it without wires, and wide
# adders come out as ripple chains: the pilot unit's CQI product mapped to 5.1 ns, and to 3.2 ns
# with this script at 3.5 ns.
set rest_script "+strash;&get,-n;&st;&syn2;&if,-g;&st;&synch2;&if,-g;&st;&dch,-f;&nf,-D,$::env(FLOW_ABC_DELAY_PS);&put;buffer,-p;upsize,-D,$::env(FLOW_ABC_DELAY_PS);dnsize,-D,$::env(FLOW_ABC_DELAY_PS);stime,-p"
abc -D $::env(FLOW_ABC_DELAY_PS) -liberty $stdcell_lib -constr $build/abc.constr -script $rest_script {*}$dont_use_args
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
