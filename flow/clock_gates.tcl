# Clock gates split by location
# Synthesis gives each enable one gate, and the scatter FIFO entries, holding registers and lane registers spread
# their flip-flops over 100 to 160 um. The tree builder then makes three levels below such a gate and pads the other
# branches to match, which put the latest clock pins 40 ps over the insertion target and the gate pins themselves
# 250 ps earlier than their registers. Each gate whose registers span more than a tile is cloned once a tile, by
# median cuts of its registers along the longer side, and each copy stands at its registers' centroid.

set gate_tile_um 35.0
set gate_sinks_max 64

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Median cuts until each part fits a tile and holds few enough registers
proc tile_parts {sinks tile sinks_max} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $tile && [llength $sinks] <= $sinks_max} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [sink_point $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [tile_parts [lrange $sorted 0 [expr {$half - 1}]] $tile $sinks_max] \
    [tile_parts [lrange $sorted $half end] $tile $sinks_max]]
}

# Gate sized by its registers, since the tree below a tile's gate is a single leaf at most
proc gate_master {count} {
  set size [expr {$count <= 16 ? "x1" : ($count <= 40 ? "x2" : "x3")}]
  return [[ord::get_db] findMaster ICG${size}_ASAP7_75t_L]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split_gates 0
set added_gates 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set parts [tile_parts [gate_sinks $output] [expr {round($gate_tile_um * $dbu)}] $gate_sinks_max]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [gate_master [llength $part]] "[$gate getName]_tile$index"]
      foreach pin {CLK ENA SE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$copy findITerm $pin] connect $source
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_tile$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      incr added_gates
    }
    $copy swapMaster [gate_master [llength $part]]
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [sink_point $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  if {$index > 1} {
    incr split_gates
  }
}
puts "clock_gates: [llength $gates] gates, $split_gates split into $added_gates more, tiles of $gate_tile_um um"
