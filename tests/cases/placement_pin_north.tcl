# One ingress pin moved from the west to the north edge
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm s_axis_tvalid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "fault: s_axis_tvalid moved to the north edge"

write_db $::env(FAULT_ODB)
