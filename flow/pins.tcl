# Pin sides
# Ingress goes on the west edge and egress on the east edge. The rest goes on the south edge between the macros of
# tile B, with both clocks in the middle of the gap nearest the middle of the edge.

set die [$block getDieArea]
set core_box [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) pin_halo
set south_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core_box yMin]} {
    lappend south_rams [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
set south_rams [lsort -real -index 0 $south_rams]

set gaps {}
set pin_keepouts {}
set left [expr {double([$core_box xMin]) / $dbu}]
foreach ram $south_rams {
  lassign $ram ram_left ram_right
  lappend gaps [list $left [expr {$ram_left - $pin_halo}]]
  lappend pin_keepouts -exclude bottom:[expr {$ram_left - $pin_halo}]-[expr {$ram_right + $pin_halo}]
  set left [expr {$ram_right + $pin_halo}]
}
lappend gaps [list $left [expr {double([$core_box xMax]) / $dbu}]]

set middle [expr {double([$die xMax]) / $dbu / 2}]
set clock_x $middle
set nearest $middle
foreach gap $gaps {
  set center [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
  if {abs($center - $middle) < $nearest} {
    set nearest [expr {abs($center - $middle)}]
    set clock_x $center
  }
}

set_io_pin_constraint -pin_names {s_axis_*} -region left:*
set_io_pin_constraint -pin_names {m_axis_*} -region right:*
set_io_pin_constraint -pin_names {core_clk cfg_clk} -region bottom:[expr {$clock_x - 1}]-[expr {$clock_x + 1}]
set_io_pin_constraint -pin_names {core_rst_n cfg_rst_n s_axil_* scan_*} -region bottom:*
