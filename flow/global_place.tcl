# Global placement

set input 2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

# Synthesis buffers go, and the repair after placement buffers again where wires need it
remove_buffers

# Timing-driven placement, with the pins as released
set density 0.60
global_placement -timing_driven -routability_driven -density $density

global_connect
check_supplies
write_db $::env(RESULTS_DIR)/3_2_place_td.odb
