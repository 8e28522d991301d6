source $::env(FLOW_DIR)/setup.tcl
read_db $build/final.odb
set block [ord::get_db_block]

# the die grown by ten cell sites to the east
set die [$block getDieArea]
$block setDieArea [odb::Rect damaged_die [$die xMin] [$die yMin] [expr {int([$die xMax] + [ord::microns_to_dbu 4.8])}] [$die yMax]]

write_db $build/damaged_outline.odb
