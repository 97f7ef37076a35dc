# ECO 1, route, first step: guides for the touched nets alone, and no wires on them

set start [clock seconds]
set results $::env(ECO1_RESULTS)
read_db $results/$::env(ECO1_INPUT)
set block [ord::get_db_block]

set file [open $::env(ECO1_NETS)]
set touched [lsort -unique [split [string trim [read $file]] \n]]
close $file
set nets {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "eco1_route: no net $name"
  }
  lappend nets $net
}
set touched [lsort [lmap net $nets {$net getName}]]
set file [open $::env(ECO1_NETS) w]
puts $file [join $touched \n]
close $file
puts "eco1_route: [llength $nets] nets to route"

# Guides of the touched nets alone
# The routed block still holds the guides of global route for every net, and the detailed router routes every
# net that has guides, over its old wires. So every guide goes, and the touched nets lose their wires. An
# incremental global route on a database read from disk gave no guides at all (the bracket saw no change), and
# global route passes over every net that has wires, so a global route of the block now routes the touched nets
# alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
foreach net [$block getNets] {
  $net clearGuides
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50 -congestion_report_file $::env(ECO1_REPORTS)/eco1_route_congestion.rpt -verbose
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] == 0} {
    continue
  }
  if {[lsearch -sorted -exact $touched [$net getName]] < 0} {
    puts "eco1_route: untouched net [$net getName] got guides, which are cleared"
    $net clearGuides
  } else {
    incr guided
  }
}
if {$guided != [llength $nets]} {
  error "eco1_route: $guided of [llength $nets] touched nets have guides"
}
puts "eco1_route: guides for the $guided touched nets only"

# The detailed router runs in a scratch session of its own (eco/eco1_route_scratch.tcl). On the block itself it
# walks every route box of the die in three full passes, 25 minutes each on 4 threads, whatever the number of nets.
write_db $results/$::env(ECO1_OUTPUT)
puts "eco1_route: guides written, [expr {[clock seconds] - $start}] s"
