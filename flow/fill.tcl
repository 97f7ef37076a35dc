# Filler cells in every free site, taps kept

set clock_tree_built 1
set input 5_route.odb
source $::env(FLOW_DIR)/load.tcl

# Each threshold flavour has its own implant, so each gets fillers of its own flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supplies
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
