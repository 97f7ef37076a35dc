# One corner of the ECO: that corner's libraries alone, the layout's own parasitics, and its repairs

set corner $::env(ECO_CORNER)
define_corners $corner
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# The port budgets are read from the mean clock arrival when the constraints are read, so the parasitics come
# first. A load that the constraints set later is timed only once the SPEF is read again.
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
} else {
  set spef $::env(RESULTS_DIR)/6_eco_$corner.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Constraints
# The repair constraints take the inputs' earliest arrival 20 ps sooner, since a session with both corners times
# the fast one against the slow corner's reference pin. With one corner loaded the reference is that corner's own
# mean arrival, as at sign-off, and the ports get their budgets back: the FF session then read scan_in[5] at
# -4.8 ps on the second run's block, where sign-off read -4.2 ps.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_input_delay {*}$core -min 0 [concat $ingress_inputs $egress_inputs $scan_inputs]
set_input_delay {*}$cfg -min 0 $control_inputs
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/delay_cell.tcl
read_spef $spef

# Figures of the corner, one line each in the stage's report
set scene [sta::find_scene $corner]
set clock_pins [all_registers -clock_pins]
proc figures {when} {
  global scene clock_pins corner
  set worst_clock 0.0
  set clock_over 0
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    set worst_clock [expr {max($worst_clock, $slew)}]
    if {$slew > 60.0} {
      incr clock_over
    }
  }
  set line [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f, %d endpoints), slew %d pins over,\
    capacitance %d pins over, clock-pin slew %.1f ps (%d pins over 60 ps)" $corner $when \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    $worst_clock $clock_over]
  puts "eco: $line"
  set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
  puts $report $line
  close $report
}

figures $::env(ECO_WHEN)
if {![info exists ::env(ECO_OUTPUT)]} {
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_eco_$corner.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $::env(REPORTS_DIR)/6_eco_$corner.rpt
  report_checks -path_delay max -group_path_count 20 -format end >> $::env(REPORTS_DIR)/6_eco_$corner.rpt
  exit
}

# Larger cells of a driver's own family, smallest first
# Scan flip-flops and clock gates are in the flow's dont-use list only to keep the repair from adding them.
proc larger_masters {master} {
  if {![regexp {^(.+?)x([0-9p]+[A-Za-z]*)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family size suffix]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[regexp "^${family}x\[0-9p\]+\[A-Za-z\]*${suffix}\$" $name] && [$other getWidth] > [$master getWidth]
          && ![string match *xp* $name] && ![string match *x1p* $name] && ![string match DFFHQx4* $name]
          && [get_lib_cells -quiet */$name] ne ""} {
        lappend found [list [$other getWidth] $name]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Drivers of the pins over the limit, each resized up to the smallest cell that brings all its loads under it.
# A driver that no size mends keeps its cell, for the buffering that follows.
# The SLVT twin of an LVT cell has the same outline, pins and wiring, so it replaces the cell on the routed block
# without a new route: it is tried before any larger cell.
proc slvt_twin {master} {
  if {[regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin] && [get_lib_cells -quiet */$twin] ne ""} {
    return $twin
  }
  return {}
}

proc size_drivers {pins twin_limit limit} {
  set drivers {}
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_cells -of_objects $driver] 1
    }
  }
  set resized 0
  foreach cell [dict keys $drivers] {
    set inst [sta::sta_to_db_inst $cell]
    set original [[$inst getMaster] getName]
    set loads {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend loads $output
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
        lappend loads $load
      }
    }
    set before [worst_slew $loads]
    set chosen $original
    set twin [slvt_twin [$inst getMaster]]
    foreach candidate [concat $twin [larger_masters [$inst getMaster]]] {
      replace_cell $cell $candidate
      if {[worst_slew $loads] <= ($candidate eq $twin ? $twin_limit : $limit)} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq $original} {
      replace_cell $cell $original
    } else {
      incr resized
      puts [format "eco: %s %s to %s, %.1f to %.1f ps" [$inst getName] $original $chosen $before [worst_slew $loads]]
    }
  }
  return $resized
}

# Fillers go, so that new and larger cells find room beside their nets
remove_fillers

# Cells as routed
array set routed {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  set routed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repairs of the corner
switch $corner {
  TT {
    # Clock-pin slew, to 54 ps against sign-off's 60 at TT, since the leaf nets are routed again. Drivers are
    # resized first. Where the slew comes from a long leaf wire, a buffer at the centroid of the slow pins then
    # takes them over from the leaf driver.
    set over {}
    foreach pin $clock_pins {
      if {[get_property $pin slew_max] > 54.0} {
        lappend over $pin
      }
    }
    puts "eco: [llength $over] clock pins over 54 ps, [size_drivers $over 54.0 54.0] drivers resized"
    set leaves {}
    foreach pin $over {
      if {[get_property $pin slew_max] > 54.0} {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    set index 0
    dict for {net pins} $leaves {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
      }
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $net] -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
      puts [format "eco: %d pins of %s moved to a buffer at (%.1f, %.1f)" [llength $pins] $net $x $y]
      incr index
    }
  }
  SS {
    # Signal slew and capacitance. A driver's SLVT twin keeps the wires as they are, so it needs only a 3% margin;
    # a larger cell or a buffer has its nets routed again, and then a 10% margin covers the new wires.
    set over {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin slew_max] > 310.0} {
        lappend over $pin
      }
    }
    puts "eco: [llength $over] pins over 310 ps, [size_drivers $over 310.0 288.0] drivers changed"
    repair_design -slew_margin 3 -cap_margin 3
    # Setup with a 5 ps margin for the nets routed again. The repair's size-up and buffer moves ask the global router
    # for the nets that they change, and a session read from the routed database has no global route, so one is
    # started first; without it repair_timing stopped with signal 11 in GlobalRouter::getPinGridPositions and
    # GlobalRouter::addDirtyNet. Buffer removal is left out: its slew estimate stopped with signal 11 in
    # Resizer::stitchTrees on m_axis_tready's buffers, with the global route started too. On release 1.5's first
    # routed block this took the SS session from -31.2 ps to +8.6 ps before routing (3 buffers, 3 clones, 5 cells
    # larger, 7 SLVT twins).
    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
  }
  FF {
    # Hold with a 5 ps margin, for the nets routed again and the 0.6 ps between this timing and sign-off's.
    # ECO_TEST_HOLD_MARGIN is set only by the test of the stage's route (tests/cases/eco_route.mk), which raises
    # the margin so that a block with nothing to repair gets hold buffers.
    set hold_margin 5
    if {[info exists ::env(ECO_TEST_HOLD_MARGIN)]} {
      set hold_margin $::env(ECO_TEST_HOLD_MARGIN)
    }
    set before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold[0-9]+$}]]
    with_delay_cell {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose}
    set after [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold[0-9]+$}]]
    set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
    puts $report "hold buffers added at FF: [expr {$after - $before}] (hold<N> cells, $before before and $after after)"
    close $report
    puts "eco: [expr {$after - $before}] hold buffers added at FF"
  }
}

# Only new and resized cells move: cells as routed are locked while the placer legalizes.
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)] && [lindex $routed($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend statuses $inst
  }
}
detailed_placement
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}

# Touched nets: those of new, resized, moved and removed cells, listed for the route
# Their wires stay until the route, so that the next corner's extraction still sees them; only the nets of new
# cells are read there without parasitics.
set touched {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)] && [lrange $routed($name) 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[info exists routed($name)] && [lindex $routed($name) 1] eq [$inst getLocation]
      && [slvt_twin [[ord::get_db] findMaster [lindex $routed($name) 0]]] eq [[$inst getMaster] getName]} {
    lappend swapped $name
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [array names routed] {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex $routed($name) 2] {
      dict set touched $net_name 1
    }
  }
}
set file [open $::env(RESULTS_DIR)/6_eco_$corner.nets w]
puts $file [dict keys $touched]
close $file
set file [open $::env(RESULTS_DIR)/6_eco_$corner.swaps w]
puts $file $swapped
close $file
puts "eco: $corner touched [dict size $touched] nets, [llength $swapped] cells swapped to their SLVT twins"

figures "after its repair, before routing"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# Cells, ports and nets as repaired, from which the route makes the repairs again on the routed block
set file [open $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].cells w]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  set location [$inst getLocation]
  puts $file [list cell [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient] \
    [$inst getPlacementStatus] $pins]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $file [list port [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $file [list net [$net getName] [$net getSigType]]
  }
}
close $file
