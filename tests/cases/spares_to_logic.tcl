# Planted fault for the spare check: a functional flip-flop's D taken from spare group 5's flip-flop

read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set spare [$block findInst spare_g5_dff]
if {$spare eq "NULL"} {
  error "spares_to_logic: no spare_g5_dff in $::env(FAULT_BASE)"
}
set net [[$spare findITerm QN] getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block spare_g5_dff_out]
  [$spare findITerm QN] connect $net
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]} {
    set data [$inst findITerm D]
    $data disconnect
    $data connect $net
    puts "spares_to_logic: [$inst getName]/D now on [$net getName]"
    break
  }
}
write_db $::env(FAULT_ODB)
