source $::env(FLOW_DIR)/setup.tcl

set start $::env(FLOW_METAL_START)
set patch_file $::env(FLOW_METAL_PATCH)
set stage 15_metal_patch
read_db $start
set block [ord::get_db_block]

# patch file
set gates {}
set moves {}
set source [open $patch_file]
set number 0
foreach line [split [read $source] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        gate {
            if {[llength $words] < 4} {
                error "$patch_file:$number: a gate needs an instance, a function and its pins"
            }
            lappend gates [lrange $words 1 end]
        }
        move {
            if {[llength $words] != 4} {
                error "$patch_file:$number: a move needs an instance, a pin and a net"
            }
            lappend moves [lrange $words 1 end]
        }
        default {
            error "$patch_file:$number: unknown entry [lindex $words 0]"
        }
    }
}
close $source

set kinds {INV inv_ NAND2 nand2_ NOR2 nor2_ DFFR dfrbpq_}
set changed {}

proc patch_net {name} {
    global block
    set net [$block findNet $name]
    if {[string match eco_* $name]} {
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    } elseif {$net eq "NULL"} {
        error "patch: no net $name in the start database"
    }
    return $net
}

proc note_changed {net} {
    global changed
    if {$net ne "NULL"} {
        dict set changed [$net getName] 1
    }
}

set used {}
foreach gate $gates {
    if {[dict exists $used [lindex $gate 0]]} {
        error "patch: [lindex $gate 0] is used twice"
    }
    dict set used [lindex $gate 0] 1
}

# spare gates
foreach gate $gates {
    lassign $gate name function
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_(\d+)_(\d+)_} $name -> row column]} {
        error "patch: $name is not a spare cell of the start database"
    }
    if {![dict exists $kinds $function]
        || ![string match "*_[dict get $kinds $function]*" "[$inst getName]_"]} {
        error "patch: $name is a [[$inst getMaster] getName], not $function"
    }
    set tie_name spare_${row}_${column}_tie
    set tie [$block findNet $tie_name]
    $inst setDoNotTouch 0
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
    }

    foreach pair [lrange $gate 2 end] {
        if {![regexp {^([A-Z_0-9]+)=(\S+)$} $pair -> pin net_name]} {
            error "patch: $name: cannot read $pair"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: $name has no pin $pin"
        }
        set old [$iterm getNet]
        if {[$iterm isInputSignal] && ($old eq "NULL" || [$old getName] ne $tie_name)} {
            error "patch: $name/$pin is not on its group's tie net, so the spare is in use"
        }
        if {[$iterm isOutputSignal] && $old ne "NULL"} {
            error "patch: $name/$pin already drives [$old getName]"
        }
        note_changed $old
        $iterm disconnect
        set net [patch_net $net_name]
        $iterm connect $net
        note_changed $net
    }

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] eq $tie_name} {
            error "patch: $name/[[$iterm getMTerm] getName] is left on the tie net"
        }
    }
    puts "gate $name $function [lrange $gate 2 end]"
}

# released pins that move to a patch net
foreach move $moves {
    lassign $move name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match spare_* $name]} {
        error "patch: no released instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "patch: $name has no input $pin"
    }
    set old [$iterm getNet]
    note_changed $old
    $iterm disconnect
    set net [patch_net $net_name]
    $iterm connect $net
    note_changed $net
    puts "move $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# every patch net has one driver and a load
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "patch: net $name has $drivers drivers and $loads loads"
    }
}

# the layers of the changed nets' released wires, which the routing stage replaces
set list [open $build/$stage.nets w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # the decoder ends with opcode 7
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 7} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL"} {
                dict set layers [$layer getName] 1
            }
        }
    }
    puts $list $name
    puts [format "changed net %-28s %2d pins  released wire on %s" $name [llength [$net getITerms]] \
              [expr {[dict size $layers] ? [lsort [dict keys $layers]] : "nothing"}]]
}
close $list
puts "[llength $gates] spare cells used, [llength $moves] released pins moved, [dict size $changed] nets changed"

write_db $build/$stage.odb
