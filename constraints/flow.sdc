# Repair constraints of the flow, the functional mode with scan_en left free so that shift paths are repaired too

set ::scan_en_free 1
source [file join [file dirname [info script]] func.sdc]

# Test enable
# scan_en changes only between shift and capture, at the shift period of five core cycles, and the sign-off modes
# hold it constant. Its paths to the scan flip-flops and clock gates get that period here.
set_multicycle_path -setup 5 -from [get_ports scan_en]
# Hold stays at the launch edge, as for any single-cycle path. It counts in periods of the capturing clock, as the
# setup multiplier does, or the cfg_clk registers would be checked four core cycles after the launch.
set_multicycle_path -hold -end 4 -from [get_ports scan_en]

# Hold margin at the input ports
# Sign-off times each corner from that corner's own mean clock arrival, while the flow's sessions, which load both
# corners, take the slow corner's reference pin for the fast corner too. The second whole run left 13 input-port
# paths up to 4.2 ps short at FF after repair with a 15 ps margin; on that block this session read the worst of them
# 13.5 ps better than sign-off. So the flow takes the inputs' earliest arrival 20 ps sooner than the port budget.
# Setup budgets are unchanged.
set_input_delay {*}$core -min -20 [concat $ingress_inputs $egress_inputs $scan_inputs]
set_input_delay {*}$cfg -min -20 $control_inputs
