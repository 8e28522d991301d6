source $::env(FLOW_DIR)/setup.tcl
read_db $build/7_detail_place.odb
set block [ord::get_db_block]

# one bank rotated and the clock pin moved into the keep-out
foreach inst [$block getInsts] {
    if {[string match u_bank_1_0* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {[$die xMax] / 10}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

write_db $build/damaged.odb
