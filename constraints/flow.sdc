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
# The port budgets count from the mean clock arrival. With both corners loaded, as in every stage before the ECO,
# the fast corner takes the slow corner's reference pin, which reads input hold about 13 ps better at FF than a
# session of the fast corner alone, as sign-off times it. So these constraints take the inputs' earliest arrival
# 20 ps sooner than the budget. The ECO stage times each corner alone and sets the budget back.
# Setup budgets are unchanged.
set_input_delay {*}$core -min -20 [concat $ingress_inputs $egress_inputs $scan_inputs]
set_input_delay {*}$cfg -min -20 $control_inputs
