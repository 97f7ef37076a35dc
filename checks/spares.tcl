# Spare cells of a database: every input tied low but the flip-flops' clocks, each flip-flop clocked through buffers
# alone from a clock port, and every output on no net but the ties', which reach spare inputs alone. So no spare
# reaches the function, and no clock gate holds a spare flip-flop, where the sign-off command's equivalence check
# left most of them undecided.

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

# Clock port above a net through buffers alone, or what stops the walk
proc clock_source {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return "[[$driver getInst] getName] $master"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "no net"
}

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
  # A spare flip-flop's clock buffer (spare_g<N>_clock, flow/cts.tcl) is part of the clock tree, not a spare cell
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind] || $kind eq "clock"} {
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
        set source [clock_source $net]
        if {$source ni {core_clk cfg_clk}} {
          lappend problems "[$inst getName]/CLK is not clocked from a clock port through buffers alone ($source)"
        }
      } elseif {$net eq "NULL" || ![string match TIELO* [source_of $net]]} {
        lappend problems "[$inst getName]/$pin is not tied low"
      }
      continue
    }

    # Outputs: a tie cell's to spare inputs alone, every other on no net
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend problems "[$inst getName]/$pin drives the port [$bterm getName]"
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {![string match TIELO* $master] || ![string match spare_g* [$load_inst getName]]} {
        lappend problems "[$inst getName]/$pin drives [$load_inst getName]/[[$load getMTerm] getName]"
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
puts "spares: PASS: [dict size $groups] groups of $cells cells, every input tied low but the flip-flops' clocks, which come\
from a clock port through buffers alone, and every output on no net but the ties'"
