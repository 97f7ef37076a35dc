# ECO on the routed and filled block, the final database and its DEF

set clock_tree_built 1
set input 6_1_fill.odb
source $::env(FLOW_DIR)/load.tcl

# Changes
# None yet. A change goes here as plain edits of the routed database, followed by detailed_placement of the touched
# cells, detailed_route of their nets, fill and global_connect.

# Routed, supplied and placed
global_connect
check_supplies
check_placement

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
