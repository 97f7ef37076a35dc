# Repair constraints of the flow, the functional mode with scan_en left free so that shift paths are repaired too

set ::scan_en_free 1
source [file join [file dirname [info script]] func.sdc]

# Test enable
# scan_en changes only between shift and capture, and the specification gives that change one shift period of 5 ns,
# which sign-off times in the shift mode with the port's shift budget. Here its paths to the scan flip-flops and
# clock gates get five core cycles, counted in periods of the launching clock (-start), core_clk, for the cfg_clk
# flip-flops and gates too.
set_multicycle_path -setup -start 5 -from [get_ports scan_en]
# Hold stays at the launch edge, as for any single-cycle path: four launch periods back from the setup multiplier.
set_multicycle_path -hold -start 4 -from [get_ports scan_en]

# Hold margin at the input ports
# The port budgets count from the mean clock arrival. With both corners loaded, as in every stage before the ECO,
# the fast corner takes the slow corner's reference pin, which reads input hold about 13 ps better at FF than a
# session of the fast corner alone, as sign-off times it. So these constraints take the inputs' earliest arrival
# 20 ps sooner than the budget. The ECO stage times each corner alone and sets the budget back.
# Setup budgets are unchanged.
set_input_delay {*}$core -min -20 [concat $ingress_inputs $egress_inputs $scan_inputs]
set_input_delay {*}$cfg -min -20 $control_inputs
