# Planted fault for the clock insertion check: six delay cells in series
# between the core_clk port and its tree

read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "clock_latency_slow_root: no HB4xp67_ASAP7_75t_L"
}
set port [$block findBTerm core_clk]
set root [$port getNet]
set location [[[lindex [$root getITerms] 0] getInst] getLocation]

set net [odb::dbNet_create $block slow_root_0]
$port disconnect
$port connect $net
for {set k 0} {$k < 6} {incr k} {
  set inst [odb::dbInst_create $block $master slow_root_buffer_$k]
  [$inst findITerm A] connect $net
  if {$k == 5} {
    set net $root
  } else {
    set net [odb::dbNet_create $block slow_root_[expr {$k + 1}]]
  }
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
puts "clock_latency_slow_root: six HB4xp67 between core_clk and its tree"
write_db $::env(FAULT_ODB)
