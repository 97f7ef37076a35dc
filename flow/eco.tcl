# ECO on the routed and filled block: repair at each corner in a session of its own, routing of the touched nets,
# and the timing of each corner again

set start [clock seconds]
set results $::env(RESULTS_DIR)
file delete -force $::env(REPORTS_DIR)/6_eco.rpt

# A corner's session, on its own libraries only
proc corner_session {corner input output when} {
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_LIBS) $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner])
  set ::env(ECO_INPUT) $input
  set ::env(ECO_WHEN) $when
  if {$output eq ""} {
    unset -nocomplain ::env(ECO_OUTPUT)
  } else {
    set ::env(ECO_OUTPUT) $output
  }
  exec openroad -exit -no_init -threads [ord::thread_count] $::env(FLOW_DIR)/eco_corner.tcl >@ stdout 2>@ stderr
}

# Repairs
# Clock-pin slew at TT first, since the leaf drivers change the arrivals that the other corners time against;
# then slew at SS, and hold at FF last, on the cells that the others leave.
corner_session TT 6_1_fill.odb 6_eco_TT.odb "as routed"
corner_session SS 6_eco_TT.odb 6_eco_SS.odb "as routed, after TT"
corner_session FF 6_eco_SS.odb 6_eco_FF.odb "as routed, after TT and SS"

set touched {}
foreach corner {TT SS FF} {
  set file [open $results/6_eco_$corner.nets]
  foreach name [read $file] {
    dict set touched $name 1
  }
  close $file
}

if {[dict size $touched] == 0} {
  puts "eco: nothing to repair at any corner, so the routed database is written unchanged"
  read_db $results/6_1_fill.odb
  write_db $results/6_final.odb
  write_def $results/6_final.def
  exit
}

read_db $results/6_eco_FF.odb
set block [ord::get_db_block]

# Guides of the touched nets
# The corner sessions change cells outside any incremental global route, so that each corner's extraction still
# reads the old wires, and their new nets have no guides. Global route between -start_incremental and
# -end_incremental routes only the nets that change in that session: a new net whose pin was taken off and put back
# there got no guides. So the whole block is routed globally again, and the untouched nets keep their wires and
# lose these guides below.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50
set lost 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] eq "NULL"
      && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr lost
  }
}
if {$lost > 0} {
  error "eco: $lost untouched nets lost their wires in global route"
}

# Guides and wires
# The routed block keeps the guides of every net from global route, and detailed_route routes every net that has
# guides, over its old wires. Only the touched nets keep theirs, and lose their wires. The other nets' guides are
# kept aside for nets that the router can't reach without routing them again.
# On the second run's block this still fails: the first pass also rips up untouched nets beside the touched ones,
# cannot route them again without guides, and left 3,850 of them open before the router crashed.
array set guides {}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      error "eco: [$net getName] was touched but has no guides from global route"
    }
    incr rerouted
    continue
  }
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set guides([$net getName]) $kept
  $net clearGuides
}
puts "eco: $rerouted nets to route again"

proc restore_guides {net} {
  foreach kept $::guides([$net getName]) {
    lassign $kept layer via_layer x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# Fillers, each flavour its own
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Route
# detailed_route on a routed block can stop with DRT-1231 at a pin with no access point, on a net that the ECO
# did not touch: that net gets its guides back, loses its wire, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0 || $attempt == 3} {
    error $message
  }
  set freed 0
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![info exists guides([[$iterm getNet] getName])]} {
      error "eco: DRT-1231 at $pin, whose net can't be routed again"
    }
    set net [$iterm getNet]
    restore_guides $net
    unset guides([$net getName])
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr freed
    incr rerouted
  }
  puts "eco: DRT-1231, $freed more nets to route again"
}

# Unrouted nets and markers
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
set file [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers > 0} {
  error "eco: $markers markers of the router's checker left"
}
puts "eco: $rerouted nets routed again, no markers"

# Supplies
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "eco: $open supply pins on no net"
}
check_placement

# Parasitics of the result
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
write_db $results/6_final.odb
write_def $results/6_final.def

# Timing again, each corner alone
set ::env(ECO_SPEF) $results/6_final.spef
foreach corner {TT SS FF} {
  corner_session $corner 6_final.odb "" "after the ECO"
}
set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
puts $report "nets routed again: $rerouted; stage time: [expr {[clock seconds] - $start}] s"
close $report
