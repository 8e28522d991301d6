source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/rebuffer.tcl
source $::env(FLOW_DIR)/corner_rc.tcl
load_stage 7_detail_place
set_corner_rc $::env(FLOW_CLOCK_RC_LAYER)
set db [ord::get_db]

source $::env(FLOW_DIR)/skew.tcl

# a buffer on a net of its own, which takes over the loads of its input net when asked
proc add_buffer {name master_name x y input_net {take_loads 1}} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set output_net [odb::dbNet_create $::block $name]
    $output_net setSigType CLOCK
    if {$take_loads} {
        foreach iterm [$input_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $output_net
            }
        }
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output_net
}

# macro clock pins
# the macros come off the tree before it is built and are driven from the trunk afterwards, so that
# their clock pins lead their interface registers
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        lappend macro_pins $iterm
        $iterm disconnect
    }
}

# centre of the register loads
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [mid_x $box]}]
    set sum_y [expr {$sum_y + [mid_y $box]}]
    incr sinks
}
set centre_x [expr {$sum_x / $sinks}]
set centre_y [expr {$sum_y / $sinks}]
puts [format "clock loads %d, centre %.1f %.1f um" $sinks $centre_x $centre_y]

# trunk
# the horizontal leg runs from the north pin just inside the core edge, and the vertical run goes
# down to the centre of the loads midway between two TopMetal1 straps. The tree's upper nets are
# kept on Metal5 and TopMetal1 at global routing.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [mid_x $pin_box]
set core [$block getCoreArea]
set leg_y [expr {[um [$core yMax]] - 20.0}]

set strap_xs {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1" &&
                [$box getDY] > [$box getDX]} {
                lappend strap_xs [mid_x $box]
            }
        }
    }
}
set strap_xs [lsort -real -unique $strap_xs]
set run_x $centre_x
set best ""
for {set index 1} {$index < [llength $strap_xs]} {incr index} {
    set middle [expr {([lindex $strap_xs $index-1] + [lindex $strap_xs $index]) / 2.0}]
    if {$best eq "" || abs($middle - $centre_x) < $best} {
        set best [expr {abs($middle - $centre_x)}]
        set run_x $middle
    }
}

set points {}
set spacing $::env(FLOW_TRUNK_SPACING)
set leg [expr {abs($run_x - $pin_x)}]
set run [expr {$leg_y - $centre_y}]
set length [expr {$leg + $run}]
set count [expr {max(2, int(ceil($length / $spacing)))}]
for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $leg} {
        set x [expr {$pin_x + ($run_x > $pin_x ? 1 : -1) * $distance}]
        set y $leg_y
    } else {
        set x $run_x
        set y [expr {$leg_y - ($distance - $leg)}]
    }
    lappend points [list $x $y]
}
puts [format "trunk from %.1f to %.1f %.1f um, %.0f um long, %d buffers" $pin_x $run_x $centre_y $length $count]

set trunk_nets [list $clock_net]
set net $clock_net
set index 0
foreach point $points {
    set net [add_buffer clk_trunk_$index $::env(FLOW_TRUNK_BUFFER) {*}$point $net]
    lappend trunk_nets $net
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# clock tree
# the kit's fanout limit of 8 applies to clock buffers too, so leaves hold eight sinks at most. The
# builder's own balancing of the clock gates' branches strings up to a dozen delay buffers above a
# gate from its delay estimates and still misses by several tenths of a nanosecond, so it is left
# out and the branches are balanced below from their measured arrivals.
foreach iterm $macro_pins {
    unset_clock_latency [get_pins "[[$iterm getInst] getName]/A_CLK"]
}
clock_tree_synthesis -root_buf $::env(FLOW_TRUNK_BUFFER) \
    -buf_list $::env(FLOW_CTS_BUFFERS) \
    -tree_buf $::env(FLOW_CTS_TREE_BUFFER) \
    -sink_clustering_buffer $::env(FLOW_CTS_SINK_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter $::env(FLOW_CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(FLOW_CTS_BUFFER_DISTANCE) \
    {*}[expr {$::env(FLOW_CTS_INSERTION_DELAY) ? {} : {-no_insertion_delay}}] \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# fanout of the built tree
# the builder puts no buffer on a branch shorter than the buffer distance, so a compact clock such
# as ring_clk came out with one root buffer driving all sixteen of its leaf buffers (run r08).
# Every clock net with more than eight loads is split into groups of eight under new buffers of
# its driver's kind. The new buffers are legalized with the accumulator file's branch: legalizing
# the builder's buffers before its entry-gate trees are taken out moved the file's cells further,
# and its loop read 0.4 ns worse before repair.
# the split buffers are numbered across every call, so that a second call cannot reuse a name
set split_index 0
proc split_clock_nets {} {
    set added 0
    while {1} {
        set crowded {}
        foreach net [$::block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] > 8} {
                lappend crowded [list $net $driver $loads]
            }
        }
        if {![llength $crowded]} {
            break
        }
        foreach item $crowded {
            lassign $item net driver loads
            set master [expr {[is_buffer [$driver getInst]] ? [[[$driver getInst] getMaster] getName] : $::env(FLOW_TRUNK_BUFFER)}]
            puts [format "%s drives %d loads" [$net getName] [llength $loads]]
            foreach group [groups_of_eight $loads] {
                set output [add_clock_buffer clk_split_$::split_index $master {*}[centre $group] $net]
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $output
                }
                incr ::split_index
                incr added
            }
        }
    }
    puts "$added clock buffers added to split nets of more than eight loads"
    return $added
}

split_clock_nets

# gate drivers
# the gate cell drives at unit strength, and eight register clock pins on its own output miss the
# 150 ps clock slew limit at the typical corner, so a gate whose branch the builder left unbuffered
# drives one buffer that takes its registers
set gate_buffers 0
foreach gate [clock_gates] {
    if {[string match $::env(FLOW_ACC_GATES) [$gate getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
            lappend registers $iterm
        }
    }
    if {![llength $registers]} {
        continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set output [add_clock_buffer clk_gate_$gate_buffers $::env(FLOW_GATE_BUFFER) {*}[centre $loads] $gated]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    incr gate_buffers
}
puts "$gate_buffers clock gates given a buffer below them"

# accumulator file clock
# the accumulator loop runs from any entry to any other, so the entries' clock gates share one
# branch, in which a root buffer feeds one buffer for each eight gates. The clock paths that the
# loop's launch and capture do not share then start at that branch and are alike for every entry.
# Each gate keeps the tree that the builder gave it, or, when asked, drives one buffer for each
# eight of its registers in its place.
set acc_gates {}
set acc_registers {}
if {$::env(FLOW_ACC_BRANCH)} {
    foreach gate [clock_gates] {
        if {[string match $::env(FLOW_ACC_GATES) [$gate getName]]} {
            lappend acc_gates $gate
        }
    }
    set acc_registers {}
    set index 0
    foreach gate $acc_gates {
        set gated [[$gate findITerm GCLK] getNet]
        lassign [branch $gated] nets registers
        lappend acc_registers {*}$registers
        if {!$::env(FLOW_ACC_FLATTEN)} {
            continue
        }
        foreach iterm $registers {
            $iterm disconnect
        }
        foreach net $nets {
            if {$net eq $gated} {
                continue
            }
            set driver [net_driver $net]
            # the builder's dummy loads (clkload inverters and buffers) go with their net, or their
            # inputs are left undriven (run r08: three of them failed the structure check)
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && ([string match clkload* [$load getName]] ||
                    ([is_buffer $load] && [[$load findITerm X] getNet] eq "NULL"))} {
                    odb::dbInst_destroy $load
                }
            }
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        # the gate moves to its registers' centre and drives one buffer there, so that every
        # entry's gate sees the same load and its leaves the same drive
        lassign [centre $registers] x y
        $gate setLocation [dbu $x] [dbu $y]
        set drive [add_clock_buffer clk_acc_drive_[lsearch -exact $acc_gates $gate] $::env(FLOW_ACC_DRIVE_BUFFER) $x $y $gated]
        foreach group [groups_of_eight $registers] {
            set output [add_clock_buffer clk_acc_leaf_$index $::env(FLOW_ACC_LEAF_BUFFER) {*}[centre $group] $drive]
            foreach iterm $group {
                $iterm connect $output
            }
            incr index
        }
    }

    set gate_pins {}
    foreach gate $acc_gates {
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        lappend gate_pins $iterm
    }
    set acc_root [add_clock_buffer clk_acc_root $::env(FLOW_ACC_ROOT_BUFFER) {*}[centre $gate_pins] [lindex $trunk_nets end]]
    set index 0
    foreach group [groups_of_eight $gate_pins] {
        set output [add_clock_buffer clk_acc_$index $::env(FLOW_ACC_ROOT_BUFFER) {*}[centre $group] $acc_root]
        foreach iterm $group {
            $iterm connect $output
        }
        incr index
    }

    # loop input registers
    # the read selects, write flags, form selects and addends launch the loop that the entries
    # capture, so they hang on the same branch. Their clock passes a buffer beside the gates' group
    # buffers, a stand-in for the gate, a drive buffer and a leaf, four leaves to a drive as for an
    # entry, and so the same number of stages as the entries' clock. On the free tree (release 1.2)
    # they launched up to 1.25 ns after the entries captured (run r22).
    set input_pins {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pattern $::env(FLOW_ACC_INPUTS) {
            if {[string match $pattern [$inst getName]]} {
                lappend input_pins [$inst findITerm CLK]
                break
            }
        }
    }
    foreach iterm $input_pins {
        $iterm disconnect
    }
    set leaves {}
    set leaf_index 0
    foreach group [groups_of_eight $input_pins] {
        set leaf [odb::dbInst_create $block [$db findMaster $::env(FLOW_ACC_LEAF_BUFFER)] clk_acc_input_leaf_$leaf_index]
        lassign [centre $group] x y
        $leaf setLocation [dbu $x] [dbu $y]
        $leaf setPlacementStatus PLACED
        set output [odb::dbNet_create $block clk_acc_input_leaf_$leaf_index]
        $output setSigType CLOCK
        [$leaf findITerm X] connect $output
        foreach iterm $group {
            $iterm connect $output
        }
        lappend leaves [$leaf findITerm A]
        incr leaf_index
    }
    set stand_ins {}
    set drive_index 0
    foreach group [groups_of_four $leaves] {
        lassign [centre $group] x y
        set stand_in [odb::dbInst_create $block [$db findMaster $::env(FLOW_ACC_GATE_STAND_IN)] clk_acc_input_gate_$drive_index]
        $stand_in setLocation [dbu $x] [dbu $y]
        $stand_in setPlacementStatus PLACED
        set gated [odb::dbNet_create $block clk_acc_input_gate_$drive_index]
        $gated setSigType CLOCK
        [$stand_in findITerm X] connect $gated
        set drive [add_clock_buffer clk_acc_input_drive_$drive_index $::env(FLOW_ACC_DRIVE_BUFFER) $x $y $gated]
        foreach iterm $group {
            $iterm connect $drive
        }
        lappend stand_ins [$stand_in findITerm A]
        incr drive_index
    }
    set group_index 0
    foreach group [groups_of_eight $stand_ins] {
        set output [add_clock_buffer clk_acc_input_$group_index $::env(FLOW_ACC_ROOT_BUFFER) {*}[centre $group] $acc_root]
        foreach iterm $group {
            $iterm connect $output
        }
        incr group_index
    }
    lappend acc_registers {*}$input_pins

    remove_idle_buffers
    legalize
    puts [format "accumulator file: %d gates in %d groups, %d registers, %d loop input registers on %d leaves" \
              [llength $acc_gates] $index [llength $acc_registers] [llength $input_pins] $leaf_index]
}

# skew
# without the builder's balancing, a clock gate's registers arrive later than the free registers by
# the gate and the tree below it, and leaves next to the macros' halos come out late as well. Each
# clock gate and each leaf buffer of the free tree is a node with the registers below it, and a node
# whose registers arrive late against the mean of the free registers moves up the chain of buffers
# above it to the net whose arrival makes up the difference. Early nodes are left as they are, since
# delay added to the tree costs more in on-chip variation than it gains in skew. The accumulator
# file's branch, when it is built, is then hung where its registers meet the same mean.
# the target is the free registers' mean at the start of each round, since the tap buffers of a
# round load the nets above them and make the whole tree later: against the first round's mean,
# 737 of 762 nodes read late in the second round (trial t6)
for {set round 0} {$round < $::env(FLOW_SKEW_ROUNDS)} {incr round} {
    balance_skew $round [mean_arrival [free_registers]]
    puts "[remove_idle_buffers] idle clock buffers removed"
    legalize
    if {$::env(FLOW_ACC_BRANCH)} {
        set shift [hang_branch [[$block findInst clk_acc_root] findITerm A] $acc_registers [mean_arrival [free_registers]]]
        puts [format "accumulator file branch on %s, %+.3f ns from the mean" \
                  [[[[$block findInst clk_acc_root] findITerm A] getNet] getName] [expr {-$shift}]]
        legalize
    }
}

# macro clock
# a root buffer feeds one buffer for the sample buffer and one for each half of the east column,
# and the branch hangs where the macros lead the mean register arrival by the planned advance at the
# slow corner
set macro_groups [dict create sample {} east_north {} east_south {}]
foreach iterm $macro_pins {
    set name [[$iterm getInst] getName]
    if {[string match u_sample_buffer* $name]} {
        dict lappend macro_groups sample $iterm
    } elseif {[string match u_bank_1_* $name] || [string match u_scch_1* $name]} {
        dict lappend macro_groups east_north $iterm
    } else {
        dict lappend macro_groups east_south $iterm
    }
}

set halo $::env(FLOW_MACRO_HALO)
set macro_root [add_clock_buffer clk_macro_root $::env(FLOW_TRUNK_BUFFER) [expr {$run_x + 10.0}] $centre_y \
                    [lindex $trunk_nets end]]
dict for {group iterms} $macro_groups {
    set top 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set top [expr {max($top, [um [$box yMax]])}]
        set left [um [$box xMin]]
    }
    lassign [centre $iterms] x y
    if {$group eq "sample"} {
        set y [expr {$top + $halo + 5.0}]
    } else {
        set x [expr {$left - $halo - 10.0}]
    }
    set output [add_clock_buffer clk_macro_$group $::env(FLOW_TRUNK_BUFFER) $x $y $macro_root]
    foreach iterm $iterms {
        $iterm connect $output
    }
}
legalize

set macro_root_pin [[$block findInst clk_macro_root] findITerm A]
set advance $::env(FLOW_MACRO_CLOCK_ADVANCE)
for {set round 0} {$round < 3} {incr round} {
    set registers [concat [free_registers] $acc_registers]
    set lead [expr {[mean_arrival $registers] - [mean_arrival $macro_pins]}]
    puts [format "macro branch on %s: macros lead the registers by %.3f ns" [[$macro_root_pin getNet] getName] $lead]
    if {abs($lead - $advance) < 0.1} {
        break
    }
    hang_branch $macro_root_pin $macro_pins [expr {[mean_arrival $registers] - $advance}]
    legalize
}

# the skew and macro steps move loads between nets, so the fanout is checked once more
if {[split_clock_nets]} {
    legalize
}

# constraints on the built tree
# port budgets now count from the mean arrival at the registers
read_tree_constraints
foreach iterm $macro_pins {
    unset_clock_latency [get_pins "[[$iterm getInst] getName]/A_CLK"]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 8_cts_before_repair
report_branches $build/8_cts_before_repair.branches.rpt

# timing repair
# setup at the slow corner and hold at the fast one, with scan_en left free so that the shift
# paths are repaired too
# a string of rebuffer cells that the repair leaves is taken out again (on the first full pass one
# string of thirty sg13g2_buf_1 cost the accumulator loop 3.3 ns), and the repair then runs once
# more by sizing and pin swaps only
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 \
    -max_utilization $::env(FLOW_MAX_UTILIZATION)
if {[remove_rebuffer_chains 3]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
        -max_utilization $::env(FLOW_MAX_UTILIZATION)
}
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) \
    -max_utilization $::env(FLOW_MAX_UTILIZATION)
detailed_placement
check_placement -verbose

write_db $build/8_cts.odb
check_constrained
estimate_parasitics -placement
report_stage 8_cts
report_clocks $build/8_cts.clock.rpt
report_branches $build/8_cts.branches.rpt
