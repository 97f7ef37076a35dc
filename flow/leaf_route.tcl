# Leaves split where the route is known, in a session of its own before the global route's repair

set clock_tree_built 1
set input 4_cts.odb
source $::env(FLOW_DIR)/load.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
pin_access
global_route -congestion_iterations 50 -verbose

# Leaves over the slew limit
# The tree sized the leaves on placement estimates, which read a few sparse FIFO leaves 30 ps fast: the route
# reaches their far flip-flops through long M2 and M3 detours (release 1.3, make slew-error). The global route sees
# those detours, and its clock-pin slew at TT erred by at most +8.2 ps against the routed block, +2.7 ps at the 99th
# percentile. A leaf buffer with a clock pin over 62 ps at SS, which is about 57 ps at TT, is split, since a larger
# cell gained only 3.5 ps on those leaves. The global route stage then routes the split leaves with the rest.
source $::env(FLOW_DIR)/leaf_split.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set leaf_slew_max_ss 62.0
set split 0
set unsplit {}
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {driver pins} [slow_clock_drivers $leaf_slew_max_ss 1] {
    if {[string match BUF* [[$driver getMaster] getName]]} {
      split_leaf $driver grt_split
      incr split
      incr changed
    } elseif {[$driver getName] ni $unsplit} {
      lappend unsplit [$driver getName]
    }
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  pin_access
  global_route -congestion_iterations 50 -verbose
  estimate_parasitics -global_routing
}
set left 0
dict for {driver pins} [slow_clock_drivers $leaf_slew_max_ss 1] {
  incr left $pins
}
puts "leaf_route: $split leaf buffers split for clock pins over $leaf_slew_max_ss ps at SS, $left such pins left,\
  other drivers over: [expr {[llength $unsplit] > 0 ? $unsplit : "none"}]"

global_connect
check_supplies
write_db $::env(RESULTS_DIR)/5_0_leaves.odb
