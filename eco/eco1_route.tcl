# ECO 1, route: the touched nets alone, over the wires of every other net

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
    error "eco1_route: no net $name"
  }
  lappend nets $net
}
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

# Route
# The router stops with DRT-1231 when it needs a pin of an untouched net that has no access point. Such a net
# is written out for the next pass, which routes it too.
set failed [catch {
  detailed_route -output_drc $::env(ECO1_REPORTS)/eco1_route_drc.rpt -drc_report_iter_step 10 -verbose 1
} message]
if {$failed} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin]} {
    regsub {/[^/]+$} $pin "" inst_name
    set pin_name [lindex [split $pin /] end]
    set inst [$block findInst $inst_name]
    set extra [[$inst findITerm $pin_name] getNet]
    set file [open $::env(ECO1_NETS) a]
    puts $file [$extra getName]
    close $file
    puts "eco1_route: DRT-1231 on $pin, net [$extra getName] added for the next pass"
    exit 2
  }
  error $message
}

# Unrouted nets and markers
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco1_route: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
set file [open $::env(ECO1_REPORTS)/eco1_route_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "eco1_route: [llength $nets] nets routed, $markers markers, [expr {[clock seconds] - $start}] s"
if {$markers > 0} {
  error "eco1_route: $markers markers of the router's checker left"
}
write_db $results/$::env(ECO1_OUTPUT)
