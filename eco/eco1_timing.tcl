# ECO 1, one corner: that corner's libraries alone, the release's parasitics on the nets that the edits left
# alone and an estimate on the rest, and hold buffers on the new paths that need them

set corner $::env(ECO1_CORNER)
set results $::env(ECO1_RESULTS)
define_corners $corner
foreach lib $::env(ECO1_LIBS) {
  read_liberty $lib
}
read_db $results/$::env(ECO1_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# Placement estimates first, for every net, then the release's extraction for the nets that it still
# describes. The touched nets were taken out of that file, so they keep their estimates.
estimate_parasitics -placement
read_spef $::env(ECO1_SPEF)

# Constraints
# The flow's repair constraints with the input budgets back at 0, as in the release's ECO stage, since one
# corner alone takes its own mean clock arrival as sign-off does
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_input_delay {*}$core -min 0 [concat $ingress_inputs $egress_inputs $scan_inputs]
set_input_delay {*}$cfg -min 0 $control_inputs
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO1_SPEF)

# Endpoints of the new paths: the new register, the flip-flop that follows it in its chain, and the port
set flop [get_cells {egress.fault_seen$_DFFE_PP_}]
set endpoints [concat [get_pins -of_objects $flop -filter "direction == input && lib_pin_name != CLK"] \
  [get_pins -of_objects [get_nets eco1_fault_seen_n] -filter "lib_pin_name == SI"] [get_ports {m_axis_tdata[613]}]]

proc slack_of {pins kind} {
  set worst inf
  foreach pin $pins {
    set path [lindex [find_timing_paths -to $pin -path_delay $kind -group_path_count 1] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

proc figures {when} {
  global corner endpoints
  set scene [sta::find_scene $corner]
  set line [format "%s %s: setup %.1f ps, hold %.1f ps over the block; new paths setup %.1f ps, hold %.1f ps;\
    slew %d pins over, capacitance %d pins over" $corner $when \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [slack_of $endpoints max] [slack_of $endpoints min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  puts "eco1: $line"
  set report [open $::env(ECO1_REPORTS)/eco1_timing.rpt a]
  puts $report $line
  close $report
}

figures "before the route"
report_parasitic_annotation
set report $::env(ECO1_REPORTS)/eco1_timing_$corner.rpt
report_checks -through [get_cells eco1_*] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 > $report
report_checks -to $endpoints -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -to $endpoints -path_delay max -group_path_count 5 -format end >> $report
report_checks -to $endpoints -path_delay min -group_path_count 5 -format end >> $report

# Hold buffers
# A new path under 5 ps of hold gets a buffer at its endpoint, the ECO stage's margin, as part of the edits.
set buffered 0
if {[info exists ::env(ECO1_OUTPUT)]} {
  foreach pin $endpoints {
    if {[get_property $pin direction] ne "input" || [slack_of [list $pin] min] >= 5.0} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set pin_name [get_property $pin lib_pin_name]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [list $pin] \
      -buffer_name eco1_hold_$buffered -net_name eco1_hold_net_$buffered
    puts [format "eco1: hold buffer eco1_hold_%d ahead of %s/%s" $buffered $cell $pin_name]
    incr buffered
  }
  if {$buffered > 0} {
    # Legalized with every other cell locked, as in the edits
    foreach inst [$block getInsts] {
      set status([$inst getName]) [$inst getPlacementStatus]
      if {![string match eco1_hold_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      $inst setPlacementStatus $status([$inst getName])
    }
    set file [open $results/eco1_touched.txt a]
    for {set index 0} {$index < $buffered} {incr index} {
      puts $file eco1_hold_net_$index
    }
    close $file
    estimate_parasitics -placement
    read_spef $::env(ECO1_SPEF)
    figures "with $buffered hold buffers"
  }

  # Boxes of the new cells, for the nets whose wires cross them
  set file [open $results/eco1_cells.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco1_* $name] || $name eq {egress.fault_seen$_DFFE_PP_}} {
      set box [$inst getBBox]
      puts $file "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $file
  write_db $results/$::env(ECO1_OUTPUT)
}
