# Clock periods in ps, from design.json, the one place that sets the speed grade
# The constraints of both modes and the project's own views check read them here. The scan shift period is the
# test specification's 200 MHz, whatever the grade.

set design_file [file join [file dirname [file dirname [file normalize [info script]]]] design.json]
set handle [open $design_file]
set design_text [read $handle]
close $handle
foreach {port name} {core_clk core_period cfg_clk cfg_period} {
  if {![regexp "\"port\": \"$port\", \"period_ns\": (\[0-9.\]+)" $design_text -> period_ns]} {
    error "periods: no period_ns for $port in $design_file"
  }
  set $name [expr {round($period_ns * 1000.0)}]
}
set shift_period 5000
