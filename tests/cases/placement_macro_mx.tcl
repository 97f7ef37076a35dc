# One north macro flipped to MX
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend north [list [[$inst getBBox] yMax] $inst]
  }
}
set macro [lindex [lsort -integer -index 0 -decreasing $north] 0 1]
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setLocation $x $y
$macro setPlacementStatus $status
puts "fault: [$macro getName] set to MX"

write_db $::env(FAULT_ODB)
