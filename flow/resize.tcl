# Port buffers, electrical repair and setup repair at the slow corner

set input 3_3_place_gp.odb
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# Port buffers
# The inputs take the delay cell, as in release 1.2: the ingress, control and scan inputs keep 150 ps and more at SS,
# and the cell gives them hold at FF, where the budgets take the earliest arrival at the mean clock arrival.
# m_axis_tready decides the egress enables and the outputs end the egress and ingress budgets, so they take plain
# buffers, which repair then sizes for their loads.
with_delay_cell {buffer_ports -inputs}
buffer_ports -outputs
set ready_net [[$block findBTerm m_axis_tready] getNet]
foreach iterm [$ready_net getITerms] {
  if {[$iterm isInputSignal] && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
    [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  }
}
repair_design
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

global_connect
check_supplies

write_db $::env(RESULTS_DIR)/3_4_place_resized.odb
