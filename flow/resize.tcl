# Port buffers, electrical repair and setup repair at the slow corner

set input 3_3_place_gp.odb
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

buffer_ports
repair_design
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

global_connect
check_supplies

write_db $::env(RESULTS_DIR)/3_4_place_resized.odb
