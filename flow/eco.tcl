# ECO on the routed and filled block, the final database and its DEF

set clock_tree_built 1
set input 6_1_fill.odb
source $::env(FLOW_DIR)/load.tcl

# Changes
# None. A repair round here (fillers removed, incremental global route around repair_design and repair_timing,
# wires of the touched nets destroyed, then detailed_route) was tried on the routed block: the router took guides
# for every net and routed them all again over their old wires, with 2.5 million markers in its first pass. Hold and
# slew are repaired at global route instead. A change goes here as plain edits of the routed database, followed by
# detailed_placement of the touched cells, detailed_route of their nets, fill and global_connect.

# Routed, supplied and placed
global_connect
check_supplies
check_placement

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
