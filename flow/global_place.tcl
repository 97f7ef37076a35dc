# Global placement, pins next to their logic, scan chains by location

set input 2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

# Synthesis buffers go, and the repair after placement buffers again where wires need it
remove_buffers

# Placement without pins, then the pins by side next to their logic
set density 0.60
global_placement -skip_io -density $density
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 {*}$pin_keepouts

# Timing-driven placement
global_placement -timing_driven -routability_driven -density $density

# Clock gates by tile, then the scan chains, which follow the gates
source $::env(FLOW_DIR)/clock_gates.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# Constraints complete, supplies connected
# Timing-driven placement adds buffers, which need their supplies
if {[captured {check_setup -verbose}] ne ""} {
  error "global_place: check_setup finds ports, endpoints or clocks without constraints"
}
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
