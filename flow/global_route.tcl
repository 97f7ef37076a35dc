# Global route, repair on its parasitics, congestion in the band and at the channel mouths

set clock_tree_built 1
set input 5_0_leaves.odb
source $::env(FLOW_DIR)/load.tcl
set_wire_rc -clock -layer M5

# Layers
# Clock nets stay on M4 to M7, since the SRAM clock pins are on M4 and the leaves reach 12,000 flip-flops.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt -verbose

# Repair on the global route's parasitics, then route again
# The incremental route gives new and changed nets their own routes while the repair runs. Long scan links read
# slews over the Liberty limit on the routed block that the placement estimate missed, so slew is repaired with a
# 20% margin (with 10%, 41 pins at SS were still over on the routed block). The hold margin covers the difference
# between this estimate and the extracted block: in release 1.3's second whole run (make hold-error), among the
# 12,901 endpoints under 30 ps of hold at FF, the estimate was 6.6 ps optimistic at the 99th percentile, 13.2 ps at
# the 99.9th and 20.3 ps at worst, and over 10 ps at 45. A margin of 10 ps leaves those few to the ECO stage, which
# repairs hold on the extracted block. With the tree of the builder's smaller leaves, 15 ps took 3,035 hold buffers
# to this stage, many of them on the ingress inputs (setup -2.1 ps at SS), and 10 ps took 2,159 (setup +3.6 ps).
# Hold repair here is quick, since the scan stitch keeps each clock gate's flip-flops together.
estimate_parasitics -global_routing
global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
without_ready_repair {with_delay_cell {repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose}}
global_route -end_incremental
detailed_placement
global_connect
check_supplies
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt -verbose

# Overflow by region
# The band lies between the macro rows, and a channel mouth is the part of a channel within 10 um of the band.
set core_box [$block getCoreArea]
set band_bottom [$core_box yMin]
set band_top [$core_box yMax]
set south_rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core_box yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    lappend south_rams [list [$box xMin] [$box xMax]]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set mouth [expr {10 * $dbu}]
set regions [dict create band [list [list [$core_box xMin] $band_bottom [$core_box xMax] $band_top]]]
set left [$core_box xMin]
foreach ram [lsort -integer -index 0 $south_rams] {
  lassign $ram right next
  dict lappend regions mouths [list $left [expr {$band_bottom - $mouth}] $right $band_bottom]
  dict lappend regions mouths [list $left $band_top $right [expr {$band_top + $mouth}]]
  set left $next
}
dict lappend regions mouths [list $left [expr {$band_bottom - $mouth}] [$core_box xMax] $band_bottom]
dict lappend regions mouths [list $left $band_top [$core_box xMax] [expr {$band_top + $mouth}]]

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
set overflow [dict create band 0.0 mouths 0.0 total 0.0]
set capacity 0.0
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  set x [lindex $grid_x $i]
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set y [lindex $grid_y $j]
    set excess 0.0
    foreach layer $layers {
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      set excess [expr {$excess + max(0, [$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
    }
    if {$excess == 0} {
      continue
    }
    dict set overflow total [expr {[dict get $overflow total] + $excess}]
    dict for {name boxes} $regions {
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          dict set overflow $name [expr {[dict get $overflow $name] + $excess}]
        }
      }
    }
  }
}

if {$capacity == 0.0} {
  error "global_route: the gcell grid holds no capacity, so the overflow by region can't be read"
}

# Reports
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt w]
puts $report [format "overflow: total %.0f, band %.0f, channel mouths %.0f (tracks over capacity, gcells M2 to M7)" \
  [dict get $overflow total] [dict get $overflow band] [dict get $overflow mouths]]
puts $report [format "setup at slow: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "hold at slow: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow min]]]
puts $report [format "hold at fast: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
puts $report [captured {report_design_area}]
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -format summary >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format summary >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt

write_db $::env(RESULTS_DIR)/5_1_grt.odb
