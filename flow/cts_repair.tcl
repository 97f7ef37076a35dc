# Repair after the tree at both corners, and the clock and hold reports

set clock_tree_built 1
set input 4_1_cts.odb
source $::env(FLOW_DIR)/load.tcl
set_wire_rc -clock -layer M5

# Repair at both corners
# The SRAM inputs need 50 ps of hold, and scan_en stays free in these constraints, so the shift links are repaired too.
estimate_parasitics -placement
repair_design
# Clock gates are clocked a gate and a leaf ahead of their flip-flops, so the paths into their enables end early.
# Setup is repaired to 15 ps over what sign-off needs, to leave room for the global route.
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
set hold_margin 10
without_ready_repair {with_delay_cell {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose}}
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies

# Double spacing above the leaves
# Leaf nets keep the default rule, since 12,000 clock pins under double spacing would crowd the channels. Double width
# is left out, because the wide wires meet the vias in shapes that break the kit's rectangle-only rule on M4 and M5,
# which the router can't repair (5,400 such markers after its first pass).
create_ndr -name clock_double -spacing {M4:M7 *2}
set ndr [$block findNonDefaultRule clock_double]
set ndr_nets 0
foreach net [concat [tree_nets core_clk 1] [tree_nets cfg_clk 1]] {
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    # A spare flip-flop on a net above the gates (flow/cts.tcl) leaves it a trunk net
    if {[regexp {^spare_g[0-9]+_dff$} [[$iterm getInst] getName]]} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT" && ([regexp {^(SDFH|DFF)} [$master getName]] || [$master isBlock])} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    $net setNonDefaultRule $ndr
    incr ndr_nets
  }
}
puts "cts: $ndr_nets clock nets with double spacing"

# Reports
estimate_parasitics -placement
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
puts $report [format "setup at slow: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "hold at slow: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow min]]]
puts $report [format "hold at fast: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
foreach clock {core_clk cfg_clk} {
  foreach corner {slow fast} {
    puts $report [format "mean arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $report
report_clock_skew -scenes slow >> $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_latency -scenes slow >> $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format summary >> $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format summary >> $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/4_cts_timing.rpt

# Hold through the scan inputs
# The shift links are timed here only while scan_en is free, so the stage fails if none is.
report_checks -path_delay min -through [get_pins */SI] -corner fast -group_path_count 20 -format summary \
  > $::env(REPORTS_DIR)/4_cts_scan_hold.rpt
report_checks -path_delay min -through [get_pins */SI] -corner fast >> $::env(REPORTS_DIR)/4_cts_scan_hold.rpt
if {[string first "Startpoint" [captured {report_checks -path_delay min -through [get_pins */SI] -corner fast \
    -format summary}]] < 0} {
  error "cts: no hold path through a scan input is timed"
}

write_db $::env(RESULTS_DIR)/4_cts.odb
