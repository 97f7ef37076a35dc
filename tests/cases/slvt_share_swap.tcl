# Planted fault for the SLVT share check: a third of the LVT cells become SLVT, the spare cells under dont_touch
# left as they are

read_db $::env(FAULT_BASE)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_L$} $name -> base] || [regexp {^TAPCELL} $name] || [$inst isDoNotTouch]} {
    continue
  }
  incr count
  set slvt [$db findMaster ${base}_ASAP7_75t_SL]
  if {$count % 3 == 0 && $slvt ne "NULL"} {
    $inst swapMaster $slvt
    incr swapped
  }
}
puts "slvt_share_swap: $swapped of $count LVT cells swapped to SLVT"
write_db $::env(FAULT_ODB)
