# Port slack of each interface at the loaded corner, the egress ready apart from the egress outputs
# Returns a list of {label slack port}, with the worst setup slack in ps over the interface's ports and the port that
# gives it, or empty slack and port where no path through the interface is timed.

proc port_slacks {} {
  set found_slacks {}
  foreach {label ports} {
    "ingress inputs" {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    "ingress ready (s_axis_tready)" {s_axis_tready}
    "egress ready (m_axis_tready)" {m_axis_tready}
    "egress outputs" {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    "control inputs" {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
      s_axil_araddr[*] s_axil_arvalid s_axil_rready}
    "control outputs" {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
      s_axil_rresp[*] s_axil_rvalid}
    "scan inputs" {scan_in[*]}
    "scan outputs" {scan_out[*]}
  } {
    set worst ""
    set worst_port ""
    set output [expr {[get_property [lindex [get_ports $ports] 0] direction] eq "output"}]
    set ends [find_timing_paths {*}[expr {$output ? "-to" : "-from"}] [get_ports $ports] -path_delay max \
      -group_path_count 1 -sort_by_slack]
    if {[llength $ends] > 0} {
      set end [lindex $ends 0]
      set worst [sta::time_sta_ui [$end slack]]
      set worst_port [get_full_name [expr {$output ? [[$end vertex] pin] : [get_property $end startpoint]}]]
    }
    lappend found_slacks [list $label $worst $worst_port]
  }
  return $found_slacks
}
