# ECO 1 with its new flip-flop taken off chain 8 again, the link restored as in the release
read_db $::env(ECO1_ODB)
set block [ord::get_db_block]

set flop [$block findInst {egress.fault_seen$_DFFE_PP_}]
set link [[$flop findITerm SI] getNet]
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [$iterm getInst]
  }
}
[$next findITerm SI] disconnect
[$next findITerm SI] connect $link
[$flop findITerm SI] disconnect
puts "fault: [$flop getName] off its chain, SI of [$next getName] back on [$link getName]"

write_db $::env(FAULT_ODB)
