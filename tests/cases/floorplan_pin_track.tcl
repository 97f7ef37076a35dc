# One ingress pin moved along its edge by one track of its layer

read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm s_axis_tvalid]
set bpin [lindex [$bterm getBPins] 0]
set status [$bpin getPlacementStatus]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set grid [$block findTrackGrid $layer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

# Pins on the west and east edges move up, those on the north and south edges move right
if {$x0 == [$die xMin] || $x1 == [$die xMax]} {
  set step [lindex [$grid getGridPatternY 0] 2]
  incr y0 $step
  incr y1 $step
} else {
  set step [lindex [$grid getGridPatternX 0] 2]
  incr x0 $step
  incr x1 $step
}
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
$bpin setPlacementStatus $status
puts "fault: s_axis_tvalid moved by one [$layer getName] track of $step database units"

write_db $::env(FAULT_ODB)
