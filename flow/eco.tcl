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
  set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
  puts $report "nothing to repair at any corner"
  puts $report "nets routed again: 0"
  close $report
  read_db $results/6_1_fill.odb
  write_db $results/6_final.odb
  write_def $results/6_final.def
  exit
}

# Swaps alone are made again on the routed block as the router wrote it, since the corner sessions' databases hold
# the wires as extraction reordered them, and KLayout's DEF reader drops the short end segments of such paths (16 M2
# shapes went missing from the GDS). Cells swapped to their SLVT twins keep their pins and wires, so a repair of
# swaps alone is routed no further.
if {[dict size $touched] == 0} {
  puts "eco: $swapped cells swapped to their SLVT twins and no net touched, so no net is routed again"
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
  set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
  puts $report "nets routed again: 0"
  close $report
} else {
  # Route of the touched nets and of the nets whose wires cross new or changed cells, on the routed block with
  # every other wire kept (flow/eco_route.tcl). It writes its counts to the report and stops on a marker.
  set file [open $results/6_eco_nets.txt w]
  puts $file [join [dict keys $touched] \n]
  close $file
  set ::env(ECO_NETS) $results/6_eco_nets.txt
  set ::env(ECO_CELLS) $results/6_eco_FF.cells
  set ::env(ECO_ROUTE_WORK) $results/6_eco_route
  set ::env(ECO_ROUTE_OUTPUT) $results/6_eco_route.odb
  puts "eco: [dict size $touched] nets touched, routed with their neighbours alone"
  exec openroad -exit -no_init -threads [ord::thread_count] $::env(FLOW_DIR)/eco_route.tcl >@ stdout 2>@ stderr
  read_db $results/6_eco_route.odb
  set block [ord::get_db_block]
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
puts $report "cells swapped to their SLVT twins: $swapped"
puts $report "stage time: [expr {[clock seconds] - $start}] s"
close $report
