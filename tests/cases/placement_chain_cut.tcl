# Scan chain 3 cut after its fifth flip-flop
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 6} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
puts "fault: SI of [$flop getName] disconnected"

write_db $::env(FAULT_ODB)
