# Planted fault for the scan shift check: the last flip-flop of chain 7 takes
# the input of the one before it, so the chain is one flip-flop short.

read_db $::env(FAULT_BASE)
set block [ord::get_db_block]

# Through buffers back to the flip-flop that drives a net
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

set last [driving_flop [[$block findBTerm "scan_out\[7\]"] getNet]]
if {$last eq "NULL"} {
  error "scan_shift_skip: no flip-flop drives scan_out\[7\]"
}
set before [driving_flop [[$last findITerm SI] getNet]]
if {$before eq "NULL"} {
  error "scan_shift_skip: no flip-flop before [$last getName]"
}
set input [[$before findITerm SI] getNet]
[$last findITerm SI] disconnect
[$last findITerm SI] connect $input
puts "scan_shift_skip: [$last getName] now takes the input of [$before getName]"
write_db $::env(FAULT_ODB)
