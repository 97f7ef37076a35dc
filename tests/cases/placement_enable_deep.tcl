# One egress gate's enable two inverters deeper: the AO21 that feeds it drives an inverter pair, and the gate takes
# the pair's output
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]

set gate [$block findInst _75953__direct6]
if {$gate eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match *__direct* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
  }
}
if {$gate eq "NULL"} {
  error "fault: no egress clock gate part in $::env(PLACED_ODB)"
}
set enable [[$gate findITerm ENA] getNet]
set net $enable
foreach index {0 1} {
  set inverter [odb::dbInst_create $block $master fault_enable_inverter$index]
  set output [odb::dbNet_create $block fault_enable_net$index]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $output
  $inverter setLocation {*}[$gate getLocation]
  $inverter setPlacementStatus PLACED
  set net $output
}
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect $net
puts "fault: [$gate getName] takes its enable through two inverters"

write_db $::env(FAULT_ODB)
