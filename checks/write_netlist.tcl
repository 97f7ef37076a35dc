# Netlist of a database for the own checks, without physical-only cells

foreach name {CHECK_ODB CHECK_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "write_netlist: FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "write_netlist: FAIL: no database $::env(CHECK_ODB)"
  exit 1
}

read_db $::env(CHECK_ODB)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
puts "write_netlist: $::env(CHECK_NETLIST) from $::env(CHECK_ODB)"
