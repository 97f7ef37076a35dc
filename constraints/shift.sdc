# Scan shift mode, times in ps and loads in fF

source /opt/signoff/sdc.tcl

# Clocks, both at the shift period
source [file join [file dirname [file normalize [info script]]] periods.tcl]
create_clock -name core_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2.0}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Left free, so that its change between shift and capture is timed from the port to every SE pin and clock-gate test
# enable, against one shift period with the port's shift budget. The functional paths are then timed at the shift
# period too.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets from the mean clock arrival
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Scan on core_clk
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Ingress and egress on core_clk
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 2000 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 2000 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Control on cfg_clk
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg -max 2000 $control_inputs
set_input_delay {*}$cfg -min 0 $control_inputs
set_output_delay {*}$cfg -max 2000 $control_outputs
set_output_delay {*}$cfg -min 0 $control_outputs

# Resets
# These delays only give the ports a clock, and the bound below times them.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg 0 [get_ports cfg_rst_n]
# Both resets are asynchronous and enter only the first stage of a two-flop synchronizer without reset.
# The bound keeps that wire short, and it needs no hold check.
set_max_delay -ignore_clock_latency 500 -from [get_ports {core_rst_n cfg_rst_n}]
# Asynchronous reset inputs into synchronizers, as above
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
