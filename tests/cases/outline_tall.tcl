# Planted fault for the outline check: the die grows 20 um taller

read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set taller [expr {20 * [$block getDbUnitsPerMicron]}]
$die set_yhi [expr {[$die yMax] + $taller}]
$block setDieArea $die
puts "outline_tall: die 20 um taller"
write_db $::env(FAULT_ODB)
