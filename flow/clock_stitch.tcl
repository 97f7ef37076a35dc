# Spare groups, then the clock gates by spread, then the scan chains, which follow the gates

set input 3_2_place_td.odb
source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/clock_gates.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# Constraints complete, supplies connected
if {[captured {check_setup -verbose}] ne ""} {
  error "clock_stitch: check_setup finds ports, endpoints or clocks without constraints"
}
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
