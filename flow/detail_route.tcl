# Detailed route and the checks of the routed block

set clock_tree_built 1
set input 5_1_grt.odb
source $::env(FLOW_DIR)/load.tcl

# Route on the guides of global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "detail_route: $input has no global route"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing unless the kit changes.
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.rpt

# Unrouted nets and markers
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "detail_route: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
set markers [regexp -all {violation type} [read [open $::env(REPORTS_DIR)/5_route_drc.rpt]]]
puts "detail_route: $markers markers of the router's checker"
global_connect
check_supplies

write_db $::env(RESULTS_DIR)/5_route.odb
