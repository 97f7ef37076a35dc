# Spare cells of a database: inputs tied low and outputs reaching only scan inputs
# It stands in for the sign-off command's equivalence on the spare flip-flops, which it leaves undecided since the
# synthesised netlist has no such register. With scan_en low no spare output reaches a functional input, so the
# spares leave the function as synthesised.

proc fail {message} {
  puts "spares: FAIL: $message"
  exit 1
}

foreach name {CHECK_ODB SPARE_GROUPS} {
  if {![info exists ::env($name)]} {
    fail "cannot run: $name is not set"
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  fail "cannot run: no database $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
puts "spares: $::env(CHECK_ODB)"
set block [ord::get_db_block]

# Driver of a net through buffers, as a port name or a cell
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[$inst getMaster] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set problems {}
set groups [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    continue
  }
  dict set groups $group 1
  incr cells
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }

    # Inputs
    if {[$iterm isInputSignal]} {
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        if {$net eq "NULL"} {
          lappend problems "[$inst getName]/CLK is on no net"
        }
      } elseif {[string match SDFH* $master] && $pin eq "SE"} {
        if {[source_of $net] ne "scan_en"} {
          lappend problems "[$inst getName]/SE is not on scan_en"
        }
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        continue
      } elseif {$net eq "NULL" || ![string match TIELO* [source_of $net]]} {
        lappend problems "[$inst getName]/$pin is not tied low"
      }
      continue
    }

    # Outputs: a tie cell's to spare inputs alone, every other through buffers to scan inputs and scan outputs alone
    set nets [expr {$net eq "NULL" ? {} : [list $net]}]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set reached [lindex $nets $index]
      foreach bterm [$reached getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
          lappend problems "[$inst getName]/$pin drives the port [$bterm getName]"
        }
      }
      foreach load [$reached getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set load_master [[$load_inst getMaster] getName]
        set load_pin [[$load getMTerm] getName]
        if {[string match TIELO* $master]} {
          if {![string match spare_g* [$load_inst getName]]} {
            lappend problems "[$inst getName] ties [$load_inst getName]/$load_pin"
          }
        } elseif {[regexp {^(BUF|HB)} $load_master] && [[$load_inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$load_inst findITerm Y] getNet]
        } elseif {$load_pin ne "SI" || ![string match SDFH* $load_master]} {
          lappend problems "[$inst getName]/$pin drives [$load_inst getName]/$load_pin"
        }
      }
    }
  }
}

if {[dict size $groups] != $::env(SPARE_GROUPS)} {
  lappend problems "[dict size $groups] spare groups, $::env(SPARE_GROUPS) expected"
}
if {[llength $problems] > 0} {
  fail "[llength $problems] problems: [join [lrange $problems 0 4] {; }]"
}
puts "spares: PASS: [dict size $groups] groups of $cells cells, every input tied low but the flip-flops' clock and scan\
pins, every output on scan inputs and scan outputs alone or on no net"
