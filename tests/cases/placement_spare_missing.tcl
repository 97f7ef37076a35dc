# Spare group 20 missing: its gates and tie cells removed, its flip-flop left on its chain with D open
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g20_(.*)$} [$inst getName] -> kind] && $kind ne "dff"} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach name {spare_g20_tie0_low spare_g20_tie1_low} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  error "fault: no spare group 20 in $::env(PLACED_ODB)"
}
puts "fault: $removed cells of spare group 20 removed"

write_db $::env(FAULT_ODB)
