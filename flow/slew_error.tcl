# Clock-pin slew of every clock leaf driver at the tree, at global route and as routed

proc fail {message} {
  puts "slew_error: FAIL: $message"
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

# Views: database, corner and parasitics
set views {
  tree_ss {4_cts.odb SS placement}
  global_route_ss {5_1_grt.odb SS global_route}
  global_route_tt {5_1_grt.odb TT global_route}
  routed_ss {6_1_fill.odb SS extracted}
  routed_tt {6_1_fill.odb TT extracted}
}

# Without SLEW_ERROR_VIEW: the inputs, then a session for each view, one after the other
# Each session runs alone on every thread, so that no more than two OpenROAD processes run at once.
if {![info exists ::env(SLEW_ERROR_VIEW)]} {
  foreach name {RESULTS_DIR REPORTS_DIR LOG_DIR SLOW_LIB_FILES TYPICAL_LIB_FILES PLATFORM_DIR FLOW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  dict for {view setting} $views {
    file delete -force $::env(REPORTS_DIR)/slew_error_$view.txt
  }
  foreach database {4_cts.odb 5_1_grt.odb 6_1_fill.odb} {
    if {![file exists $::env(RESULTS_DIR)/$database]} {
      fail "no database $::env(RESULTS_DIR)/$database"
    }
  }

  set script [file normalize [info script]]
  dict for {view setting} $views {
    set ::env(SLEW_ERROR_VIEW) $view
    set log $::env(LOG_DIR)/slew_error_$view.log
    set start [clock seconds]
    set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] $script >& $log}]
    set input [open $log]
    set lines [split [read $input] \n]
    close $input
    foreach line $lines {
      if {[string match "slew_error: *" $line]} {
        puts $line
      }
    }
    if {$failed || ![file exists $::env(REPORTS_DIR)/slew_error_$view.txt]} {
      puts [join [lrange $lines end-20 end] \n]
      dict for {other setting} $views {
        file delete -force $::env(REPORTS_DIR)/slew_error_$other.txt
      }
      fail "the $view session stopped (see $log)"
    }
    puts "slew_error: $view took [expr {[clock seconds] - $start}] s"
  }
  exit
}

# Session of one view, on its corner's libraries alone
set view $::env(SLEW_ERROR_VIEW)
if {![dict exists $views $view]} {
  fail "no view $view"
}
lassign [dict get $views $view] database corner kind
set database $::env(RESULTS_DIR)/$database
set leaves_file $::env(REPORTS_DIR)/slew_error_$view.txt
file delete -force $leaves_file
define_corners $corner
foreach lib $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics
# As in the ECO stage, the parasitics come ahead of the constraints, which read the port budgets from the mean
# clock arrival, and are read again after them. The routed block is extracted here, as the ECO stage extracts it.
switch $kind {
  placement {
    set source "estimate_parasitics -placement, clock wires at M5 and at M3, the larger slew"
  }
  global_route {
    if {![grt::have_routes]} {
      fail "no global route in $database"
    }
    set source "estimate_parasitics -global_routing"
  }
  extracted {
    if {![grt::have_detailed_route $block]} {
      fail "no detailed route in $database"
    }
    set spef $::env(REPORTS_DIR)/slew_error_$view.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    set source "extract_parasitics, rcx_patterns.rules"
  }
}
proc parasitics {} {
  switch $::kind {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      estimate_parasitics -global_routing
    }
    extracted {
      read_spef $::spef
    }
  }
}
parasitics
set clock_tree_built 1
if {[regexp {STA-[0-9]+\] [^\n]* not found} [captured {read_sdc $::env(FLOW_SDC)}]]} {
  fail "a name in $::env(FLOW_SDC) matches nothing"
}
set_propagated_clock [all_clocks]
parasitics
if {$kind eq "extracted"} {
  file delete $spef
}

# Leaves: the driver of each register and SRAM clock pin
set leaves [dict create]
set leaf_pins [dict create]
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
  fail "no register clock pin in $database"
}
foreach pin $clock_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "clock pin [get_full_name $pin] is on no net"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "clock pin [get_full_name $pin] has no cell output driving it"
  }
  set cell [get_cells -of_objects $driver]
  set leaf [get_full_name $cell]
  dict set leaves $leaf [list $net [get_property $cell ref_name]]
  dict lappend leaf_pins $leaf $pin
}

# Worst slew of each clock pin
# At the tree the pins are judged with clock wires at M5 and again at M3, as the leaf sizing does, and keep the
# larger slew.
proc pin_slews {} {
  set slews [dict create]
  foreach pin $::clock_pins {
    dict set slews $pin [get_property $pin slew_max]
  }
  return $slews
}
set slews [pin_slews]
if {$kind eq "placement"} {
  set_wire_rc -clock -layer M3
  estimate_parasitics -placement
  dict for {pin slew} [pin_slews] {
    dict set slews $pin [expr {max($slew, [dict get $slews $pin])}]
  }
}
dict for {pin slew} $slews {
  if {!($slew > 0.0)} {
    fail "clock pin [get_full_name $pin] has no slew, so no clock reaches it"
  }
}

# Wire of each leaf net, in total and on M1 to M3
# report_wire_length writes each net's length by layer to its file, which is read back here.
set wires [dict create]
if {$kind ne "placement"} {
  set wire_file $::env(REPORTS_DIR)/slew_error_$view.wires
  file delete -force $wire_file
  set tool [expr {$kind eq "global_route" ? "grt:" : "drt:"}]
  utl::redirectStringBegin
  report_wire_length -net [lmap entry [dict values $leaves] {lindex $entry 0}] \
    [expr {$kind eq "global_route" ? "-global_route" : "-detailed_route"}] -verbose -file $wire_file
  utl::redirectStringEnd
  if {![file exists $wire_file]} {
    fail "report_wire_length wrote no file $wire_file"
  }
  set input [open $wire_file]
  set header [regexp -all -inline {\S+} [gets $input]]
  set low_columns [lmap layer {M1 M2 M3} {lsearch -exact $header ${layer}_wl}]
  if {[lrange $header 0 2] ne {tool net total_wl} || -1 in $low_columns} {
    fail "$wire_file: unexpected header: $header"
  }
  # Net names carry backslashes, so the lines are split on blanks and not read as Tcl lists.
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $header] || [lindex $fields 0] ne $tool} {
      fail "$wire_file: not a line of $tool: $line"
    }
    set low 0.0
    foreach column $low_columns {
      set low [expr {$low + [lindex $fields $column]}]
    }
    dict set wires [lindex $fields 1] [list [lindex $fields 2] $low]
  }
  close $input
  file delete $wire_file
}

# One line a leaf
set lines [list "# view $view" "# database $database" "# corner $corner" "# parasitics $source" \
  "# leaf cell pins loads span_um slew_ps pins_over_60 wire_um low_wire_um"]
set over_total 0
dict for {leaf entry} $leaves {
  lassign $entry net cell
  set pins [dict get $leaf_pins $leaf]
  set worst 0.0
  set over 0
  foreach pin $pins {
    set slew [dict get $slews $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      incr over
    }
  }
  incr over_total $over

  # Span: half perimeter of the box around the driver and every load
  set db_net [sta::sta_to_db_net $net]
  set xs {}
  set ys {}
  set loads 0
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]

  if {$kind eq "placement"} {
    set wire {- -}
  } elseif {[dict exists $wires [$db_net getName]]} {
    set wire [lmap length [dict get $wires [$db_net getName]] {format %.2f $length}]
  } else {
    fail "leaf net [$db_net getName] has no route in $database"
  }
  lappend lines [format "%s %s %d %d %.2f %.2f %d %s %s" $leaf $cell [llength $pins] $loads $span $worst $over {*}$wire]
}
set output [open $leaves_file.tmp w]
puts $output [join $lines \n]
close $output
file rename -force $leaves_file.tmp $leaves_file
puts [format "slew_error: %s, %d clock pins under %d leaves, %d pins over 60 ps, written to %s" \
  $view [llength $clock_pins] [dict size $leaves] $over_total $leaves_file]
