# Planted fault for the figures report: the core_clk port taken off its net,
# so that the block has no clock to report

read_db $::env(FAULT_BASE)
set port [[ord::get_db_block] findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "figures_no_clock: core_clk has no net to take away"
}
$port disconnect
puts "figures_no_clock: core_clk on no net"
write_db $::env(FAULT_ODB)
