# Session of a flow stage: both corners, the database named by $input, the repair constraints

# Messages of a command, echoed and returned
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    return -options $options $message
  }
  return $text
}

# Instances with a supply pin on no net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins on no net: [lrange $open 0 9]"
  }
}

# Nets of a clock tree from its port, through clock gates or only ahead of them
# Dummy loads of the clock tree builder are buffers with an open output, and are passed over.
proc tree_nets {port through_gates} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUFx* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Nets of m_axis_tready up to its logic, through the port buffer and its load buffers
# Hold repair leaves them alone, since a delay there lies on the setup path of every egress enable.
proc ready_nets {} {
  set nets [list [[[ord::get_db_block] findBTerm m_axis_tready] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [lmap net $nets {get_nets [$net getName]}]
}
proc without_ready_repair {command} {
  set nets [ready_nets]
  set_dont_touch $nets
  set failed [catch {uplevel 1 $command} message options]
  unset_dont_touch $nets
  if {$failed} {
    return -options $options $message
  }
  return $message
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(RESULTS_DIR)/$input
if {[regexp {STA-[0-9]+\] [^\n]* not found} [captured {read_sdc $::env(FLOW_SDC)}]]} {
  error "a name in $::env(FLOW_SDC) matches nothing"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Hold buffers: the delay cell is freed only for hold repair and the input port buffers
source $::env(FLOW_DIR)/delay_cell.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
