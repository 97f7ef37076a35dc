# Picture of the core_clk network from the port, by level, with the SRAM macros

proc fail {message} {
  puts "clock_picture: FAIL: $message"
  exit 1
}

foreach name {CLOCK_PICTURE_ODB CLOCK_PICTURE_SVG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CLOCK_PICTURE_ODB)
# The picture's title names the release and the stage, as CLOCK_PICTURE_TITLE gives them, not a build path
set title "[file rootname [file tail $database]]"
if {[info exists ::env(CLOCK_PICTURE_TITLE)] && $::env(CLOCK_PICTURE_TITLE) ne ""} {
  set title $::env(CLOCK_PICTURE_TITLE)
}
if {![file readable $database]} {
  fail "no database at $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
}
set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
  fail "no port core_clk in $database"
}
if {[$port getNet] eq "NULL"} {
  fail "the port core_clk drives no net in $database"
}

# Scale and colours
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set scale [expr {700.0 / $die_width}]
set margin 10
set legend_height 150
set width [expr {round($die_width * $scale) + 2 * $margin}]
set height [expr {round($die_height * $scale) + 2 * $margin + $legend_height}]
set colours {
  above #c0392b
  gate #1f5fbf
  leaf #8fd18f
  dummy #e08a00
  macro #d9d9d9
}

# Centre of a box in picture coordinates, y upwards in the die
proc point {box} {
  global die dbu scale margin die_height
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
  return [list [format %.1f [expr {$margin + $x * $scale}]] \
    [format %.1f [expr {$margin + ($die_height - $y) * $scale}]]]
}

# Net on an instance's output, NULL if it drives no input or port
proc driven_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
    return NULL
  }
  if {[llength [$net getBTerms]] > 0} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $net
    }
  }
  return NULL
}

# Network walk
# Each pending net carries its driver's point and kind. A net's level is set once its loads are known, because a
# buffer below a gate is a leaf, and its net is drawn light, only where it drives no further buffer or gate.
set port_box [[lindex [$port getBPins] 0] getBBox]
set pending [list [list [$port getNet] [point $port_box] port]]
set nets {}
set gates {}
set above_buffers {}
set below_buffers {}
set dummies {}
set leaves 0
set flops 0
set gated_flops 0
set rams 0
set others {}
set visited [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net origin driver
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set below [expr {$driver in {gate below}}]
  set ends {}
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set where [point [expr {[$master isBlock] ? [$iterm getBBox] : [$inst getBBox]}]]
    lappend ends $where
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set output [driven_net $inst]
      if {$output eq "NULL"} {
        lappend dummies $where
      } elseif {$below} {
        lappend below_buffers $where
        lappend pending [list $output $where below]
        set drives_tree 1
      } else {
        lappend above_buffers $where
        lappend pending [list $output $where above]
        set drives_tree 1
      }
    } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $where
      set output [driven_net $inst]
      if {$output ne "NULL"} {
        lappend pending [list $output $where gate]
        set drives_tree 1
      }
    } elseif {[$master isBlock]} {
      incr rams
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
      incr flops
      incr gated_flops $below
    } else {
      lappend others "[$inst getName] ($cell)"
    }
  }
  if {$driver in {port above}} {
    set level above
  } elseif {$driver eq "gate" || $drives_tree} {
    set level gate
  } else {
    set level leaf
    incr leaves
  }
  lappend nets [list $level $origin $ends]
}
if {[llength $gates] == 0} {
  fail "no clock gate below the port core_clk"
}
if {$flops == 0} {
  fail "no flip-flop clock pin below the port core_clk"
}
if {[llength $others] > 0} {
  puts "clock_picture: [llength $others] clock loads that are not buffers, gates, flip-flops or SRAMs,\
        first [lindex $others 0]"
}

# Picture
# ImageMagick's own SVG renderer draws no stroke without stroke-opacity on the element itself, so every stroked
# element carries it.
if {[catch {open $::env(CLOCK_PICTURE_SVG) w} svg]} {
  fail "cannot write $::env(CLOCK_PICTURE_SVG): $svg"
}
set opaque {stroke-opacity="1"}
puts $svg "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\"\
  viewBox=\"0 0 $width $height\" font-family=\"DejaVu Sans\" font-size=\"13\">"
puts $svg "<rect width=\"$width\" height=\"$height\" fill=\"white\"/>"

# Die and SRAMs
puts $svg "<rect x=\"$margin\" y=\"$margin\" width=\"[format %.1f [expr {$die_width * $scale}]]\"\
  height=\"[format %.1f [expr {$die_height * $scale}]]\" fill=\"none\" stroke=\"black\" stroke-width=\"1.5\" $opaque/>"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$margin + ([$box xMin] - [$die xMin]) * $scale / $dbu}]
  set y [expr {$margin + ($die_height - double([$box yMax] - [$die yMin]) / $dbu) * $scale}]
  puts $svg "<rect x=\"[format %.1f $x]\" y=\"[format %.1f $y]\"\
    width=\"[format %.1f [expr {[$box getDX] * $scale / $dbu}]]\"\
    height=\"[format %.1f [expr {[$box getDY] * $scale / $dbu}]]\"\
    fill=\"[dict get $colours macro]\" stroke=\"#808080\" $opaque/>"
}

# Nets, light levels first so the trunks stay on top
# Each level is one path, which keeps the file and the PNG small.
set strokes {leaf 0.35 gate 0.9 above 1.4}
foreach level {leaf gate above} {
  set path {}
  foreach entry $nets {
    lassign $entry net_level origin ends
    if {$net_level ne $level} {
      continue
    }
    foreach end $ends {
      append path "M[join $origin ,]L[join $end ,]"
    }
  }
  puts $svg "<path d=\"$path\" fill=\"none\" stroke=\"[dict get $colours $level]\"\
    stroke-width=\"[dict get $strokes $level]\" $opaque stroke-linecap=\"round\"/>"
}

# Markers
set path {}
foreach where $dummies {
  lassign $where x y
  append path "M[expr {$x - 2.5}],[expr {$y - 2.5}]l5,5M[expr {$x - 2.5}],[expr {$y + 2.5}]l5,-5"
}
puts $svg "<path d=\"$path\" stroke=\"[dict get $colours dummy]\" stroke-width=\"1.2\" $opaque/>"
foreach {items radius level} [list $below_buffers 1.3 gate $above_buffers 2.2 above] {
  foreach where $items {
    lassign $where x y
    puts $svg "<circle cx=\"$x\" cy=\"$y\" r=\"$radius\" fill=\"[dict get $colours $level]\"/>"
  }
}
foreach where $gates {
  lassign $where x y
  puts $svg "<rect x=\"[expr {$x - 2.5}]\" y=\"[expr {$y - 2.5}]\" width=\"5\" height=\"5\" fill=\"black\"/>"
}

# Legend
set top [expr {round($die_height * $scale) + 2 * $margin + 8}]
puts $svg "<text x=\"$margin\" y=\"[expr {$top + 12}]\" font-weight=\"bold\">core_clk network of\
  $title</text>"
set rows [list \
  [list "<rect x=\"-4\" y=\"-4\" width=\"8\" height=\"8\" fill=\"black\"/>" "clock gates: [llength $gates]"] \
  [list "<circle r=\"2.2\" fill=\"[dict get $colours above]\"/>" "buffers above the gates: [llength $above_buffers]"] \
  [list "<circle r=\"1.5\" fill=\"[dict get $colours gate]\"/>" \
    "buffers below the gates: [llength $below_buffers] ($leaves leaves)"] \
  [list "<path d=\"M-3,-3l6,6M-3,3l6,-6\" stroke=\"[dict get $colours dummy]\" stroke-width=\"1.5\" $opaque/>" \
    "dummy loads: [llength $dummies]"] \
  [list "" "flip-flop clock pins: $flops ($gated_flops gated)"] \
  [list "" "SRAM clock pins: $rams"]]
set row 0
foreach entry $rows {
  lassign $entry symbol text
  set y [expr {$top + 32 + 18 * $row}]
  puts $svg "<g transform=\"translate([expr {$margin + 8}],[expr {$y - 4}])\">$symbol</g>"
  puts $svg "<text x=\"[expr {$margin + 20}]\" y=\"$y\">$text</text>"
  incr row
}

set column [expr {$margin + 330}]
set lines {
  above "nets from the port and the buffers above the gates"
  gate "nets from the gates and the buffers below them"
  leaf "nets from leaf buffers to flip-flops"
}
set row 0
foreach {level text} $lines {
  set y [expr {$top + 32 + 18 * $row}]
  puts $svg "<path d=\"M$column,[expr {$y - 4}]h24\" stroke=\"[dict get $colours $level]\"\
    stroke-width=\"[expr {max(1.0, [dict get $strokes $level] * 1.5)}]\" $opaque/>"
  puts $svg "<text x=\"[expr {$column + 32}]\" y=\"$y\">$text</text>"
  incr row
}
set y [expr {$top + 32 + 18 * $row}]
puts $svg "<rect x=\"$column\" y=\"[expr {$y - 9}]\" width=\"24\" height=\"10\" fill=\"[dict get $colours macro]\"\
  stroke=\"#808080\" $opaque/>"
puts $svg "<text x=\"[expr {$column + 32}]\" y=\"$y\">SRAM macros</text>"
puts $svg "</svg>"
close $svg

puts "clock_picture: gates [llength $gates], buffers above [llength $above_buffers],\
  buffers below [llength $below_buffers] ($leaves leaves), dummy loads [llength $dummies],\
  flip-flop clock pins $flops ($gated_flops gated),\
  SRAM clock pins $rams, wrote $::env(CLOCK_PICTURE_SVG)"
