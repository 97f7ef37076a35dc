# Hold slack at FF of every timed endpoint, on the global route's estimate and on the final block's SPEF

proc fail {message} {
  puts "hold_error: FAIL: $message"
  exit 1
}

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

# Without HOLD_ERROR_ODB: the inputs, then a session for each database, both at once on half the threads each
if {![info exists ::env(HOLD_ERROR_ODB)]} {
  foreach name {RESULTS_DIR REPORTS_DIR LOG_DIR FAST_LIB_FILES PLATFORM_DIR FLOW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  set estimate $::env(REPORTS_DIR)/hold_error_estimate.txt
  set extracted $::env(REPORTS_DIR)/hold_error_extracted.txt
  file delete -force $estimate $extracted
  foreach file [list $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/6_final.odb] {
    if {![file exists $file]} {
      fail "no database $file"
    }
  }
  if {![file exists $::env(RESULTS_DIR)/6_final.spef]} {
    fail "no SPEF $::env(RESULTS_DIR)/6_final.spef"
  }

  set script [file normalize [info script]]
  set threads [expr {max(1, [ord::thread_count] / 2)}]
  set sessions [dict create \
    estimate [list $::env(RESULTS_DIR)/5_1_grt.odb "" $estimate] \
    extracted [list $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef $extracted]]
  set pipes {}
  dict for {name session} $sessions {
    lassign $session ::env(HOLD_ERROR_ODB) ::env(HOLD_ERROR_SPEF) ::env(HOLD_ERROR_SLACKS)
    set log $::env(LOG_DIR)/hold_error_$name.log
    dict set pipes $name [open "|openroad -exit -no_init -threads $threads $script >& $log" w]
  }
  set stopped {}
  dict for {name pipe} $pipes {
    if {[catch {close $pipe}]} {
      lappend stopped $name
    }
  }
  dict for {name session} $sessions {
    set log $::env(LOG_DIR)/hold_error_$name.log
    set input [open $log]
    puts -nonewline [read $input]
    close $input
    if {$name ni $stopped && ![file exists [lindex $session 2]]} {
      lappend stopped $name
    }
  }
  if {[llength $stopped] > 0} {
    file delete -force $estimate $extracted
    fail "the [join $stopped { and }] session stopped (see hold_error_*.log in $::env(LOG_DIR))"
  }
  puts "hold_error: slacks written to $estimate and $extracted"
  exit
}

# Session of one database at FF, on its libraries alone
file delete -force $::env(HOLD_ERROR_SLACKS)
define_corners FF
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_ERROR_ODB)
set spef $::env(HOLD_ERROR_SPEF)

# Parasitics, then the flow's constraints with propagated clocks
# The port budgets are taken from the mean clock arrival when the constraints are read, so the parasitics come first,
# and are read again for the loads that the constraints set. With one corner loaded the inputs' earliest arrival is
# set back to the budget, as in the ECO stage and at sign-off.
proc parasitics {} {
  if {$::spef eq ""} {
    estimate_parasitics -global_routing
  } else {
    read_spef $::spef
  }
}
if {$spef eq "" && ![grt::have_routes]} {
  fail "no global route in $::env(HOLD_ERROR_ODB)"
}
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

# Worst hold slack at each endpoint
# An endpoint captured by both clocks ends a path in each clock's group, and keeps the smaller slack.
set slacks [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e9] {
  set pin [[$end vertex] pin]
  set name [get_full_name $pin]
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 1]} {
    if {[$pin is_top_level_port]} {
      set class port
    } else {
      set cell [get_property [$pin instance] ref_name]
      if {[string match fakeram* $cell]} {
        set class sram
      } elseif {[string match ICG* $cell]} {
        set class gate
      } elseif {[regexp {^(DFF|SDF)} $cell]} {
        set class register_[get_property $pin lib_pin_name]
      } else {
        set class other
      }
    }
    dict set slacks $name [list $class $slack]
  }
}
if {[dict size $slacks] == 0} {
  fail "no hold endpoint is timed in $::env(HOLD_ERROR_ODB)"
}

set output [open $::env(HOLD_ERROR_SLACKS).tmp w]
puts $output "# hold slack at FF of $::env(HOLD_ERROR_ODB)"
puts $output "# parasitics: [expr {$spef eq "" ? "estimate_parasitics -global_routing" : "read_spef $spef"}]"
puts $output "# endpoint class slack_ps"
dict for {name entry} $slacks {
  puts $output [format "%s %s %.3f" $name {*}$entry]
}
close $output
file rename -force $::env(HOLD_ERROR_SLACKS).tmp $::env(HOLD_ERROR_SLACKS)
puts "hold_error: [dict size $slacks] endpoints written to $::env(HOLD_ERROR_SLACKS)"
