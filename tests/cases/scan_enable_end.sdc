# Fault for the scan_en timing check: the flow's multicycle counted in periods of the capturing clock, as release 1.4
# had it, which gives the cfg_clk flip-flops and gates ten core cycles
set ::scan_en_free 1
source [file join [file dirname [file normalize [info script]]] .. .. constraints func.sdc]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold -end 4 -from [get_ports scan_en]
