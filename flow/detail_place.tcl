# Legal placement and the placed timing at the slow corner

set input 3_4_place_resized.odb
source $::env(FLOW_DIR)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# Timing at the slow corner, with ideal clocks
estimate_parasitics -placement
set slow [sta::find_scene slow]
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report [format "setup at slow: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
close $report
report_checks -path_delay max -corner slow -group_path_count 40 -sort_by_slack -format summary \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/3_place_timing.rpt

# Cells
set counts [dict create cells 0 flops 0 gates 0 taps 0 slvt 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {^(SDFH|DFF)} $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set report [open $::env(REPORTS_DIR)/3_place_cells.rpt w]
puts $report [format "cells %d (taps %d more), area %.1f um2, flip-flops %d, clock gates %d, SLVT %.1f%%" \
  [dict get $counts cells] [dict get $counts taps] $area [dict get $counts flops] [dict get $counts gates] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report
report_design_area

write_db $::env(RESULTS_DIR)/3_place.odb
