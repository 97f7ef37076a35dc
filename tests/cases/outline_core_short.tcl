# Planted fault for the outline check: the core is 12 um shorter for the same
# cells, which raises the starting utilization by about three points

read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
$core set_yhi [expr {[$core yMax] - 12 * [$block getDbUnitsPerMicron]}]
$block setCoreArea $core
puts "outline_core_short: core 12 um shorter"
write_db $::env(FAULT_ODB)
