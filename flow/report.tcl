# Parasitics of the final layout and its timing at both corners

set clock_tree_built 1
set input 6_final.odb
source $::env(FLOW_DIR)/load.tcl

# Extraction
# One set of extraction rules serves both corners, and each corner reads the SPEF for itself.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Slack, clocks and cells
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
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
puts $report [captured {report_design_area}]
close $report
report_clock_latency -scenes slow >> $::env(REPORTS_DIR)/6_final_timing.rpt
report_clock_skew -scenes slow >> $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format summary >> $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format summary >> $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/6_final_timing.rpt
