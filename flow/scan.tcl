# Scan flip-flops in place of the plain ones

set input 2_2_floorplan_pdn.odb
source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
