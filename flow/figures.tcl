# Figures of one stage's database: clock network, hold buffers, cells, clock power, setup, insertion and hold

proc fail {message} {
  puts "figures: FAIL: $message"
  exit 1
}

source [file join [file dirname [file normalize [info script]]] port_slack.tcl]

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

# Clock network below a port, through buffers, inverters and clock gates
# Each entry of buffers, gates and sinks holds the instance or pin, the buffers and inverters between it and the port
# and, below a gate, the gate and the levels under it. A buffer or inverter whose output drives nothing is a dummy
# load and ends its branch.
proc clock_network {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock net at the port $port_name"
  }
  set network [dict create buffers {} dummies {} gates {} sinks {} others {}]
  set pending [list [list [$port getNet] 0 NULL 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net above gate below
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set output [driven_net $inst]
        if {$output eq "NULL"} {
          dict lappend network dummies [list $inst $above $gate $below]
        } else {
          dict lappend network buffers [list $inst $above $gate $below]
          lappend pending [list $output [expr {$above + 1}] $gate [expr {$gate eq "NULL" ? 0 : $below + 1}]]
        }
      } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend network gates [list $inst $above]
        set output [driven_net $inst]
        if {$output ne "NULL"} {
          lappend pending [list $output $above $inst 0]
        }
      } elseif {[$master isBlock] || [regexp {^(DFF|SDF)} $cell]} {
        dict lappend network sinks [list $iterm $above $gate $below]
      } else {
        dict lappend network others $iterm
      }
    }
  }
  if {[llength [dict get $network buffers]] == 0} {
    fail "no clock tree below the port $port_name"
  }
  if {[llength [dict get $network sinks]] == 0} {
    fail "no register or SRAM clock pin below the port $port_name"
  }
  return $network
}

# Net on an instance's output that drives at least one input or a port, else NULL
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return $net
      }
    }
  }
  return NULL
}

# Input pins that a gate's output drives, through one level of buffers
proc gate_sinks_of {inst} {
  set sinks {}
  set net [driven_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set loaded [$load getInst]
    if {[regexp {^(BUF|INV)} [[$loaded getMaster] getName]] && [set below [driven_net $loaded]] ne "NULL"} {
      foreach leaf_load [$below getITerms] {
        if {[$leaf_load isInputSignal]} {
          lappend sinks $leaf_load
        }
      }
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Histogram as "level:count" words, lowest level first
proc histogram {values} {
  set counts [dict create]
  foreach value [lsort -integer $values] {
    dict incr counts $value
  }
  set words {}
  dict for {value count} $counts {
    lappend words $value:$count
  }
  return [join $words " "]
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Parasitics as named by FIGURES_PARASITICS
proc parasitics {} {
  switch $::env(FIGURES_PARASITICS) {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      if {![grt::have_routes]} {
        fail "no global route in $::env(FIGURES_ODB)"
      }
      estimate_parasitics -global_routing
    }
    spef {
      read_spef $::env(FIGURES_SPEF)
    }
  }
}

# Without FIGURES_CORNER: the inputs, then a session for each corner on its own libraries, joined into one report
if {![info exists ::env(FIGURES_CORNER)]} {
  foreach name {FIGURES_ODB FIGURES_PARASITICS FIGURES_REPORT TYPICAL_LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES
      PLATFORM_DIR FLOW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  set report $::env(FIGURES_REPORT)
  file delete -force $report
  if {![file exists $::env(FIGURES_ODB)]} {
    fail "no database $::env(FIGURES_ODB)"
  }
  if {$::env(FIGURES_PARASITICS) ni {placement global_route spef}} {
    fail "FIGURES_PARASITICS is $::env(FIGURES_PARASITICS), not one of placement, global_route and spef"
  }
  if {$::env(FIGURES_PARASITICS) eq "spef" && (![info exists ::env(FIGURES_SPEF)] || ![file exists $::env(FIGURES_SPEF)])} {
    fail "no SPEF [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : {(FIGURES_SPEF is not set)}}]"
  }

  set script [file normalize [info script]]
  foreach corner {TT SS FF} {
    set ::env(FIGURES_CORNER) $corner
    set ::env(FIGURES_PART) $report.$corner
    file delete -force $report.$corner $report.$corner.path
    if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] $script >@ stdout 2>@ stderr}]} {
      file delete -force {*}[glob -nocomplain $report.*]
      fail "the $corner session stopped"
    }
    if {![file exists $report.$corner]} {
      fail "the $corner session wrote no figures"
    }
  }

  set file [open $report.tmp w]
  puts $file "figures of $::env(FIGURES_ODB)"
  puts $file "parasitics: $::env(FIGURES_PARASITICS)[expr {$::env(FIGURES_PARASITICS) eq "spef" ? " $::env(FIGURES_SPEF)" : ""}]"
  foreach part [list $report.TT $report.SS $report.FF $report.SS.path] {
    set input [open $part]
    puts -nonewline $file [read $input]
    close $input
    file delete $part
  }
  close $file
  file rename -force $report.tmp $report
  puts "figures: written to $report"
  exit
}

# Session of one corner
set corner $::env(FIGURES_CORNER)
define_corners $corner
foreach lib $::env([dict get {TT TYPICAL_LIB_FILES SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set scene [sta::find_scene $corner]
set part [open $::env(FIGURES_PART).tmp w]

# Parasitics, then the flow's constraints with propagated clocks
# The port budgets are taken from the mean clock arrival when the constraints are read, so the parasitics come first,
# and are read again for the loads that the constraints set. The flow's constraints take the inputs' earliest arrival
# 20 ps sooner for its two-corner sessions; with one corner loaded the budgets are set back, as in the ECO stage.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
parasitics
set clock_tree_built 1
if {[regexp {STA-[0-9]+\] [^\n]* not found} [captured {read_sdc $::env(FLOW_SDC)}]]} {
  fail "a name in $::env(FLOW_SDC) matches nothing"
}
set_input_delay {*}$core -min 0 [concat $ingress_inputs $egress_inputs $scan_inputs]
set_input_delay {*}$cfg -min 0 $control_inputs
set_propagated_clock [all_clocks]
parasitics
foreach clock {core_clk cfg_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in $::env(FLOW_SDC)"
  }
  set networks($clock) [clock_network $clock]
}

if {$corner eq "TT"} {
  # Clock gates, tree buffers and dummy loads
  set gates {}
  set buffers {}
  set dummies {}
  set gate_counts {}
  foreach clock {core_clk cfg_clk} {
    set gates [concat $gates [dict get $networks($clock) gates]]
    set buffers [concat $buffers [dict get $networks($clock) buffers]]
    set dummies [concat $dummies [dict get $networks($clock) dummies]]
    lappend gate_counts "$clock [llength [dict get $networks($clock) gates]]"
  }
  puts $part "clock gates: [llength $gates] ([join $gate_counts {, }])"
  set cells [dict create]
  foreach entry $gates {
    dict incr cells [regsub {_ASAP7_75t_.*} [[[lindex $entry 0] getMaster] getName] {}]
  }
  puts $part "clock gates by cell: [join [lmap {cell count} [lsort -stride 2 $cells] {string cat $cell " " $count}] {, }]"
  puts $part "tree buffers: [llength $buffers] (buffers and inverters on the clock nets, dummy loads left out)"
  set kinds [dict create clkbuf* 0 delaybuf* 0 cfg_clk_delay* 0 *_clock_buffer* 0 leaf_buffer* 0 other 0]
  foreach entry $buffers {
    set kind other
    foreach pattern [dict keys $kinds] {
      if {[string match $pattern [[lindex $entry 0] getName]]} {
        set kind $pattern
        break
      }
    }
    dict incr kinds $kind
  }
  puts $part "tree buffers by name: [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }]"
  set named 0
  foreach inst [$block getInsts] {
    if {[regexp {^(clkload|dummy)[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr named
    }
  }
  puts $part "dummy loads by name: $named (clkload<N> or dummy<N>, as the tree builder names them)"
  puts $part "dummy loads by open output: [llength $dummies] (buffers and inverters on the clock nets that drive nothing)"

  # Gates by what they drive, and levels above and below them
  set deepest [dict create]
  set drives [dict create]
  foreach clock {core_clk cfg_clk} {
    foreach entry [dict get $networks($clock) sinks] {
      lassign $entry iterm above gate below
      if {$gate ne "NULL"} {
        dict set deepest $gate [expr {max($below, [dict exists $deepest $gate] ? [dict get $deepest $gate] : 0)}]
        dict set drives $gate [expr {$below == 0 ? "direct" : "buffered"}] 1
      }
    }
  }
  set direct 0
  set buffered 0
  set both 0
  set idle 0
  foreach entry $gates {
    set gate [lindex $entry 0]
    if {![dict exists $drives $gate]} {
      incr idle
    } elseif {[dict size [dict get $drives $gate]] == 2} {
      incr both
    } elseif {[dict exists $drives $gate direct]} {
      incr direct
    } else {
      incr buffered
    }
  }
  puts $part "gates driving clock pins directly: $direct"
  puts $part "gates driving clock pins through buffers: $buffered"
  puts $part "gates driving clock pins both ways: $both"
  puts $part "gates driving no clock pin: $idle"
  puts $part "levels below gates: [histogram [dict values $deepest]] (gates by the buffer levels to their deepest clock pin)"
  puts $part "levels above gates: [histogram [lmap entry $gates {lindex $entry 1}]] (gates by the buffer levels from the port)"
  foreach clock {core_clk cfg_clk} {
    set registers 0
    set rams 0
    foreach entry [dict get $networks($clock) sinks] {
      if {[[[[lindex $entry 0] getInst] getMaster] isBlock]} {
        incr rams
      } else {
        incr registers
      }
    }
    puts $part "clock pins of $clock: $registers registers, $rams SRAMs, [llength [dict get $networks($clock) others]] other pins"
  }

  # Hold buffers, each chain classed by what its last buffer drives
  set hold_pattern {^hold[0-9]+$}
  set holds [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        fail "[$inst getName] is named as a hold buffer but is a [[$inst getMaster] getName]"
      }
      dict set holds $inst ""
    }
  }
  proc hold_class {inst} {
    global holds
    if {[dict get $holds $inst] ne ""} {
      return [dict get $holds $inst]
    }
    set found {}
    set net [driven_net $inst]
    if {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        lappend found logic
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set cell [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $holds $load]} {
          lappend found [hold_class $load]
        } elseif {[[$load getMaster] isBlock]} {
          lappend found sram
        } elseif {[regexp {^(DFF|SDF)} $cell] && $pin eq "SI"} {
          lappend found scan
        } elseif {[regexp {^(DFF|SDF)} $cell] && $pin eq "D"} {
          lappend found data
        } else {
          lappend found logic
        }
      }
    }
    set class logic
    foreach candidate {sram scan data logic} {
      if {$candidate in $found} {
        set class $candidate
        break
      }
    }
    dict set holds $inst $class
    return $class
  }
  set classes [dict create sram 0 scan 0 data 0 logic 0]
  set hold_area 0.0
  set hold_cells [dict create]
  foreach inst [dict keys $holds] {
    dict incr classes [hold_class $inst]
    dict incr hold_cells [[$inst getMaster] getName]
    set hold_area [expr {$hold_area + [area_um2 [$inst getMaster]]}]
  }
  puts $part "hold buffer names: $hold_pattern (instances that repair_timing -hold inserted)"
  puts $part "hold buffers at SRAM inputs (sram): [dict get $classes sram]"
  puts $part "hold buffers at scan inputs (scan): [dict get $classes scan]"
  puts $part "hold buffers at data inputs (data): [dict get $classes data]"
  puts $part "hold buffers at logic inputs (logic): [dict get $classes logic]"
  puts $part "hold buffers: [dict size $holds]"
  puts $part [format "hold buffer area: %.1f um2" $hold_area]
  puts $part "hold buffers by cell: [join [lmap {cell count} [lsort -stride 2 $hold_cells] {string cat $cell " " $count}] {, }]"

  # Cells
  foreach kind {standard tap filler macro} {
    set counts($kind) 0
    set areas($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getType] {
      BLOCK {
        set kind macro
      }
      CORE_WELLTAP {
        set kind tap
      }
      CORE_SPACER {
        set kind filler
      }
      default {
        set kind standard
      }
    }
    incr counts($kind)
    set areas($kind) [expr {$areas($kind) + [area_um2 $master]}]
  }
  puts $part [format "standard cells: %d, %.1f um2 (without macros, taps and fillers)" $counts(standard) $areas(standard)]
  puts $part [format "tap cells: %d, %.1f um2" $counts(tap) $areas(tap)]
  puts $part [format "filler cells: %d, %.1f um2" $counts(filler) $areas(filler)]
  puts $part [format "macros: %d, %.1f um2" $counts(macro) $areas(macro)]
  puts $part "report_design_area: [string trim [captured {report_design_area}]]"

  # Clock power
  # No activity is set, so data nets toggle at the tool's default rate, while every clock net, gated ones too,
  # toggles at its clock's rate.
  set text [captured {report_power}]
  if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock_watts]
      || ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_watts]} {
    fail "no Clock group or total in report_power"
  }
  if {$clock_watts <= 0.0} {
    fail "the Clock group of report_power reads $clock_watts W"
  }
  puts $part [format "clock power at TT: %.2f mW (report_power, group Clock)" [expr {$clock_watts * 1e3}]]
  puts $part [format "total power at TT: %.2f mW (report_power)" [expr {$total_watts * 1e3}]]
  puts $part "power activity: default for data nets (no activity file read), clock nets at their clock's rate"

  # Clock power above the gates, which no enable changes, and in and below them, here as if every gate were enabled
  set above 0.0
  set below 0.0
  foreach entry [concat $buffers $dummies] {
    set watts [lindex [sta::instance_power [get_cells [[lindex $entry 0] getName]] $scene] 3]
    if {[lindex $entry 2] eq "NULL"} {
      set above [expr {$above + $watts}]
    } else {
      set below [expr {$below + $watts}]
    }
  }
  foreach entry $gates {
    set below [expr {$below + [lindex [sta::instance_power [get_cells [[lindex $entry 0] getName]] $scene] 3]}]
  }
  puts $part [format "clock power above the gates at TT: %.2f mW" [expr {$above * 1e3}]]
  puts $part [format "clock power in and below the gates at TT: %.2f mW" [expr {$below * 1e3}]]

  # Clock-pin slew
  set worst -1.0
  foreach clock {core_clk cfg_clk} {
    foreach entry [dict get $networks($clock) sinks] {
      set name [pin_name [lindex $entry 0]]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  puts $part [format "clock-pin slew max at TT: %.1f ps (%s)" $worst $worst_pin]
}

if {$corner eq "SS"} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  if {abs($slack) > 1e6} {
    fail "no setup path at SS"
  }
  puts $part [format "setup WNS at SS: %.1f ps" $slack]

  # Insertion: latest rising arrival at each register and SRAM clock pin, from the port
  foreach clock {core_clk cfg_clk} {
    set port_arrival [get_property [sta::get_port_pin [get_ports $clock]] arrival_max_rise]
    set times {}
    foreach entry [dict get $networks($clock) sinks] {
      set name [pin_name [lindex $entry 0]]
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no arrival of $clock at $name"
      }
      lappend times [expr {$arrival - $port_arrival}]
    }
    puts $part [format "insertion of %s at SS: min %.1f, mean %.1f, max %.1f ps (%d clock pins)" $clock \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times] [llength $times]]
  }

  # Leads: each gate's clock pin ahead of the mean of its clock pins, and each SRAM's ahead of the mean of the
  # registers on its clock, rising arrivals at SS
  foreach clock {core_clk cfg_clk} {
    set register_times {}
    set sram_times {}
    set gate_pins [dict create]
    foreach entry [dict get $networks($clock) sinks] {
      lassign $entry iterm above gate below
      set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_times [list [[$iterm getInst] getName] $arrival]
      } else {
        lappend register_times $arrival
        if {$gate ne "NULL"} {
          dict lappend gate_pins [$gate getName] $arrival
        }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    foreach kind {direct leaf} {
      set leads($kind) {}
    }
    set egress_leads {}
    dict for {gate times} $gate_pins {
      set gate_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
      set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $gate_arrival}]
      set inst [$block findInst $gate]
      set direct 1
      foreach load [[driven_net $inst] getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
          set direct 0
        }
      }
      lappend leads([expr {$direct ? "direct" : "leaf"}]) $lead
      # Gates of the egress places, by the flip-flops they clock
      set loads [lmap load [gate_sinks_of $inst] {[$load getInst] getName}]
      if {[llength [lsearch -all -inline -glob $loads {egress.*}]] * 2 > [llength $loads]} {
        lappend egress_leads $lead
      }
    }
    foreach kind {direct leaf egress} {
      set values [expr {$kind eq "egress" ? $egress_leads : $leads($kind)}]
      if {[llength $values] == 0} {
        puts $part "gate leads of $clock at SS, $kind: no such gate"
        continue
      }
      puts $part [format "gate leads of %s at SS, %s: %d gates, min %.1f, mean %.1f, max %.1f ps" $clock $kind \
        [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
    }
    foreach item [lsort -index 0 $sram_times] {
      lassign $item name arrival
      puts $part [format "SRAM lead of %s at SS: %.1f ps ahead of the mean register" $name [expr {$mean - $arrival}]]
    }
  }

  # Port slack of each interface, the egress ready apart from the egress outputs
  foreach item [port_slacks] {
    lassign $item label worst worst_port
    if {$worst eq ""} {
      fail "no timed path through the $label"
    }
    puts $part [format "port slack at SS, %s: %.1f ps (%s)" $label $worst $worst_port]
  }

  # Ingress valid into the clock gate enables
  set enables {}
  foreach clock {core_clk cfg_clk} {
    foreach entry [dict get $networks($clock) gates] {
      lappend enables [get_pins [[lindex $entry 0] getName]/ENA]
    }
  }
  if {[llength $enables] == 0} {
    fail "no clock gate on either clock, so no enable path to time"
  }
  # Ingress gate enables from any start, since release 1.2 takes them from registers
  set ingress_enables [lsearch -all -inline -glob [lmap pin $enables {get_full_name $pin}] {ingress.*gate*}]
  if {[llength $ingress_enables] == 0} {
    fail "no ingress clock gate found"
  }
  set ingress_pins [get_pins $ingress_enables]
  set ingress_ends [find_timing_paths -to $ingress_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ingress_ends] == 0} {
    fail "no timed path into the ingress gate enables"
  }
  set worst [lindex $ingress_ends 0]
  puts $part [format "ingress gate enables at SS: slack %.1f ps (%s, from %s), %d gates" [sta::time_sta_ui [$worst slack]] \
    [get_full_name [[$worst vertex] pin]] [get_full_name [get_property $worst startpoint]] [llength $ingress_enables]]
  set path [open $::env(FIGURES_PART).path w]
  puts $path "\nworst path into an ingress gate enable at SS"
  puts $path [captured {report_checks -to $ingress_pins -path_delay max -fields {slew cap fanout} -digits 1}]

  # The ingress valid's own reach into the enables: none is a figure too, once its fanout shows no enable
  set ends [find_timing_paths -from [get_ports s_axis_tvalid] -to $enables -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    set enable_names [lmap pin $enables {get_full_name $pin}]
    foreach pin [get_fanout -from [get_ports s_axis_tvalid] -flat] {
      if {[get_full_name $pin] in $enable_names} {
        fail "s_axis_tvalid reaches [get_full_name $pin] but no path to it is timed"
      }
    }
    puts $part "s_axis_tvalid to clock gate enables at SS: none, no enable lies in its fanout"
    puts $part "clock gates with s_axis_tvalid in their enable cone: 0"
  } else {
    set worst [lindex $ends 0]
    set reached {}
    foreach end $ends {
      dict set reached [get_full_name [[$end vertex] pin]] 1
    }
    puts $part [format "s_axis_tvalid to clock gate enables at SS: slack %.1f ps (%s)" \
      [sta::time_sta_ui [$worst slack]] [get_full_name [[$worst vertex] pin]]]
    puts $part "clock gates with s_axis_tvalid in their enable cone: [dict size $reached]"
    puts $path "\nworst path from s_axis_tvalid to a clock gate enable at SS"
    puts $path [captured {report_checks -from [get_ports s_axis_tvalid] -to $enables -path_delay max \
      -fields {slew cap fanout} -digits 1}]
  }
  close $path
}

# SRAM leads for hold: the earliest arrival at an SRAM's input registers less the latest at its clock pin
if {$corner in {SS FF}} {
  set rams 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set ram [$inst getName]
    set arrivals {}
    foreach pin [get_fanin -to [get_pins $ram/* -filter "direction == input"] -startpoints_only -flat] {
      if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [get_property $pin arrival_min_rise]
      }
    }
    if {[llength $arrivals] == 0} {
      fail "no input register of $ram"
    }
    set clock [get_property [get_pins $ram/clk] arrival_max_rise]
    puts $part [format "SRAM lead of %s at %s for hold: %.1f ps ahead of the earliest of its %d input registers, %.1f ps\
      ahead of their mean" $ram $corner [expr {[tcl::mathfunc::min {*}$arrivals] - $clock}] [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $clock}]]
    incr rams
  }
  if {$rams == 0} {
    fail "no SRAM"
  }
}

if {$corner eq "FF"} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {abs($slack) > 1e6} {
    fail "no hold path at FF"
  }
  puts $part [format "hold WNS at FF: %.1f ps" $slack]
}

close $part
file rename -force $::env(FIGURES_PART).tmp $::env(FIGURES_PART)
