# Placed timing at the slow corner with the clock tree's leads estimated: the placement gate of the 1.1 GHz grade
# Before the tree the clocks are ideal, so every clock pin is timed at the same edge. The tree of release 1.2 brings
# the flip-flops' arrivals together and clocks each gate its own delay, and its leaf buffer's where it has one, ahead
# of its flip-flops, and each SRAM ahead of the registers. Those leads are set here as clock latencies of pins: each
# gate's clock pin is moved earlier by the mean lead of its kind in release 1.2's final block at SS (a gate that
# drives its flip-flops directly, or one through leaf buffers), each SRAM's clock pin by its own lead there, and each
# flip-flop's clock pin stays at the edge. The leads are given by the make target, from release 1.2's stage figures;
# an estimate from the gates' and leaves' arcs at the placed loads read them twice as long as the final block's,
# since the tree stage sizes and splits the leaves. Timing is that of sign-off's functional mode, with placement
# parasitics.

proc fail {message} {
  puts "placed_timing: FAIL: $message"
  exit 1
}

source [file join [file dirname [file normalize [info script]]] port_slack.tcl]

foreach name {PLACED_ODB PLACED_REPORT PLACED_PATHS SLOW_LIB_FILES PLATFORM_DIR FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(PLACED_ODB)]} {
  fail "no database $::env(PLACED_ODB)"
}

# Clock slew at the clock pins, about the tree's at SS
set clock_slew_ps 40.0
foreach name {PLACED_LEAD_DIRECT_PS PLACED_LEAD_LEAF_PS PLACED_SRAM_LEADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set lead_ps(direct) $::env(PLACED_LEAD_DIRECT_PS)
set lead_ps(leaf) $::env(PLACED_LEAD_LEAF_PS)
set sram_lead_ps [dict create {*}$::env(PLACED_SRAM_LEADS)]
set path_count 20000

define_corners SS
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_transition $clock_slew_ps [all_clocks]

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Unit of an instance: its first name part, with indexes folded
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set first [lindex [split $name .] 0]
  regsub -all {\[[0-9]+\]} $first {[*]} first
  regsub {^(bank_)[ab][0-9]$} $first {\1*} first
  regsub {^(fifo_)[0-9]+$} $first {\1*} first
  return $first
}

# Gates: lead to each flip-flop below, and the unit that most of them belong to
set gates 0
set leads {}
set gate_units [dict create]
set latency_pins 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [driven_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  set kind direct
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set loaded [$load getInst]
    if {[regexp {^(BUF|INV)} [[$loaded getMaster] getName]]} {
      set kind leaf
      foreach leaf_load [[driven_net $loaded] getITerms] {
        if {[$leaf_load isInputSignal]} {
          lappend sinks $leaf_load
        }
      }
    } else {
      lappend sinks $load
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set units [dict create]
  foreach iterm $sinks {
    dict incr units [unit_of [[$iterm getInst] getName]]
  }
  set lead $lead_ps($kind)
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  dict set gate_units [$inst getName] $unit
  lappend leads [list [$inst getName] $lead [llength $sinks] $unit $kind]
  set_clock_latency [expr {-$lead}] [get_pins [$inst getName]/CLK]
  foreach iterm $sinks {
    set_clock_latency 0 [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    incr latency_pins
  }
  incr gates
}
if {$gates == 0} {
  fail "no clock gate in $::env(PLACED_ODB)"
}

# SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $sram_lead_ps $name]} {
    fail "no lead given for the SRAM $name"
  }
  set lead [dict get $sram_lead_ps $name]
  set_clock_latency [expr {-$lead}] [get_pins $name/clk]
  lappend srams [list $name $lead]
}

# Classes of failing paths by start and end: a port by its name, a register by its unit, a gate by the unit of
# its flip-flops, an SRAM apart from its unit's registers
proc point_class {pin_name} {
  global gate_units block
  set pin_name [string map {\\ {}} $pin_name]
  if {[string first / $pin_name] < 0} {
    regsub -all {\[[0-9]+\]} $pin_name {[*]} port
    return "port $port"
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {[dict exists $gate_units $inst_name]} {
    return "[dict get $gate_units $inst_name] gate"
  }
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return "[unit_of $inst_name] SRAM"
  }
  return [unit_of $inst_name]
}

# Figures
set report [open $::env(PLACED_REPORT).tmp w]
puts $report "placed timing of $::env(PLACED_ODB) at SS, sign-off's functional mode, placement parasitics"
puts $report [format "clock leads modelled: %d gates over %d clock pins, direct %.0f ps, through leaves %.0f ps, clock slew %.0f ps, SRAMs %s" \
  $gates $latency_pins $lead_ps(direct) $lead_ps(leaf) $clock_slew_ps [join [lmap item $srams {format "%s %.0f" {*}$item}] ", "]]
set by_unit [dict create]
foreach item $leads {
  dict incr by_unit "[lindex $item 3] [lindex $item 4]"
}
puts $report "gates by unit and kind: [join [lmap {key count} $by_unit {format "%s %d" $key $count}] {, }]"
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0]
set end_count [llength $ends]
set classes [dict create]
foreach end $ends {
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [[$end vertex] pin]]
  set class "[point_class $start_name] -> [point_class $end_name]"
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $start_name $end_name 0.0]
  }
  lassign [dict get $classes $class] count worst worst_start worst_end total
  incr count
  set total [expr {$total + $slack}]
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start_name
    set worst_end $end_name
  }
  dict set classes $class [list $count $worst $worst_start $worst_end $total]
}

unset ends
puts $report "failing endpoints: $end_count[expr {$end_count >= $path_count ? " or more" : ""}]"

# Port slack of each interface, the egress ready apart from the egress outputs
foreach item [port_slacks] {
  lassign $item label worst worst_port
  if {$worst eq ""} {
    fail "no timed path through the $label"
  }
  puts $report [format "port slack, %s: %.1f ps (%s)" $label $worst $worst_port]
}
close $report

# The worst path of each class, for its depth and wire
set paths [open $::env(PLACED_PATHS).tmp w]
puts $paths "\{\"classes\": \["
set first 1
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count worst worst_start worst_end total
  set start_pin [expr {[string first / $worst_start] < 0 ? [get_ports $worst_start] : [get_pins $worst_start]}]
  set end_pin [expr {[string first / $worst_end] < 0 ? [get_ports $worst_end] : [get_pins $worst_end]}]
  set json [sta::redirect_string_begin]
  report_checks -path_delay max -from $start_pin -to $end_pin -format json
  set json [sta::redirect_string_end]
  puts $paths "[expr {$first ? "" : ","}]\{\"class\": \"$class\", \"endpoints\": $count, \"worst_ps\": $worst,"
  puts $paths "\"tns_ps\": $total, \"path\": $json\}"
  set first 0
}
puts $paths "\]\}"
close $paths
file rename -force $::env(PLACED_PATHS).tmp $::env(PLACED_PATHS)
file rename -force $::env(PLACED_REPORT).tmp $::env(PLACED_REPORT)
puts "placed_timing: written to $::env(PLACED_REPORT) and $::env(PLACED_PATHS)"
