# Trial of the spare flip-flops' connections against the equivalence check, outside the flow and CI
# Reads a database with the spare groups (SPARE_TRIAL_ODB) and writes a copy (SPARE_TRIAL_OUT) in which every spare
# flip-flop is connected as SPARE_TRIAL_VARIANT says:
#   built      as the database holds it
#   root       clock moved from its clock gate's net to the clock port's net, SE and SI kept
#   tied       SE and SI tied low to the group's tie net as D is, clock kept below its gate
#   tied_root  SE and SI tied low, clock on the clock port's net
#   all_tied   D, SE, SI and the clock tied low
# A flip-flop taken off a chain leaves its predecessor driving nothing and its successor's SI on its output, which
# the equivalence check compares with scan_en held low, where no SI is read.

read_db $::env(SPARE_TRIAL_ODB)
set block [ord::get_db_block]
set variant $::env(SPARE_TRIAL_VARIANT)
if {$variant ni {built root tied tied_root all_tied}} {
  error "spare_trial: unknown variant $variant"
}

# Net of a clock port, through the gates and buffers above a flip-flop's clock pin
proc root_net {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $net
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "NULL"
    }
  }
  return "NULL"
}

set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_dff$} [$inst getName] -> group]} {
    continue
  }
  set tie [$block findNet ${group}_tie0_low]
  if {$tie eq "NULL"} {
    error "spare_trial: $group has no tie net ${group}_tie0_low"
  }
  set clock [[$inst findITerm CLK] getNet]
  set root [root_net $clock]
  if {$root eq "NULL"} {
    error "spare_trial: no clock port above [$inst getName]"
  }
  if {$variant in {tied tied_root all_tied}} {
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $tie
    }
  }
  if {$variant in {root tied_root}} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $root
  }
  if {$variant eq "all_tied"} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $tie
  }
  puts [format "spare_trial: %s %s clock %s SE %s SI %s" $variant [$inst getName] \
    [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm SE] getNet] getName] \
    [[[$inst findITerm SI] getNet] getName]]
  incr count
}
if {$count == 0} {
  error "spare_trial: no spare flip-flop in $::env(SPARE_TRIAL_ODB)"
}
write_db $::env(SPARE_TRIAL_OUT)
puts "spare_trial: $variant, $count spare flip-flops, written to $::env(SPARE_TRIAL_OUT)"
