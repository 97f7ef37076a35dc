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
set swaps {}
foreach corner {TT SS FF} {
  set file [open $results/6_eco_$corner.nets]
  foreach name [read $file] {
    dict set touched $name 1
  }
  close $file
  set file [open $results/6_eco_$corner.swaps]
  set swaps [concat $swaps [read $file]]
  close $file
}
set swapped [llength $swaps]

if {[dict size $touched] == 0 && $swapped == 0} {
  puts "eco: nothing to repair at any corner, so the routed database is written unchanged"
  read_db $results/6_1_fill.odb
  write_db $results/6_final.odb
  write_def $results/6_final.def
  exit
}

# The corner sessions' databases hold the wires as extraction reordered them, and KLayout's DEF reader drops the
# short end segments of such paths (16 M2 shapes went missing from the GDS). Swaps alone are therefore made again
# on the routed block as it was written by the router; a new route writes wires of its own.
if {[dict size $touched] == 0} {
  read_db $results/6_1_fill.odb
  set block [ord::get_db_block]
  foreach name $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: swapped cell $name is not in the routed block"
    }
    regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
} else {
  read_db $results/6_eco_FF.odb
  set block [ord::get_db_block]
}

# Route again
# The router routes every net that has guides, over whatever wires the net already has, and it rips up the nets
# around a changed one, which then need guides of their own. On the second run's block, routing only the touched
# nets left 3,850 nets open and crashed, and routing on the old guides laid new wires over the old ones (2.5 million
# markers in the first pass). So every signal wire goes, and the block is routed again, globally and in detail,
# as at the route stage, on cells that the corner sessions have repaired. Cells swapped to their SLVT twins keep
# their pins and wires, so a repair of swaps alone is routed no further.
set rerouted 0
if {[dict size $touched] == 0} {
  puts "eco: $swapped cells swapped to their SLVT twins and no net touched, so no net is routed again"
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    $net clearGuides
  }
  puts "eco: [dict size $touched] nets touched, $rerouted nets to route again"
  pin_access
  global_route -congestion_iterations 50 -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -drc_report_iter_step 10 -verbose 1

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
}

# Fillers, each flavour its own, where the corner sessions took them out, and supplies
if {[dict size $touched] > 0} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
}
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

# The database before extraction, which reorders the wires, then the parasitics of the result
write_db $results/6_final.odb
write_def $results/6_final.def
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef

# Timing again, each corner alone
set ::env(ECO_SPEF) $results/6_final.spef
foreach corner {TT SS FF} {
  corner_session $corner 6_final.odb "" "after the ECO"
}
set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
puts $report "cells swapped to their SLVT twins: $swapped; nets routed again: $rerouted; stage time: [expr {[clock seconds] - $start}] s"
close $report
