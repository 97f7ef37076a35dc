# Feed points of the IR analysis, where the block's M7 straps cross the top's M8 straps
# The top is assumed to run VDD on M8 at y = 5 + 20k um and VSS at y = 15 + 20k um. This prints the [power]
# table of the sign-off configuration, which is pasted there from this script's output.

read_db $::env(RESULTS_DIR)/2_2_floorplan_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

set first_line {VDD 5.0 VSS 15.0}
set line_pitch 20.0

puts "\[power\]"
foreach net {VDD VSS} {
  # Centres of the net's M7 straps
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      lappend straps [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
  }
  set straps [lsort -real -unique $straps]

  set points {}
  foreach x $straps {
    for {set y [dict get $first_line $net]} {$y < $die_height} {set y [expr {$y + $line_pitch}]} {
      lappend points [format {["M7", %s, %.1f]} $x $y]
    }
  }
  puts "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 5} {
    set row [join [lrange $points $index [expr {$index + 4}]] ", "]
    if {$index + 5 < [llength $points]} {
      append row ","
    }
    puts "  $row"
  }
  puts "\]"
}
