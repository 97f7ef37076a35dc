# Clock gates by spread, each driving its flip-flops directly or through one level of leaf buffers
# Synthesis gives each enable one gate, and the scatter FIFO entries, holding registers and lane registers spread
# their flip-flops over 100 to 160 um. The tree builder puts two buffer levels below every gate it is given, so the
# gated nets are built here instead and the builder is given only the nets above the gates. A gate's flip-flops are
# cut into leaves by median cuts, and a gate whose leaves spread too far is cloned once a part.

set leaf_flops_max 32
set leaf_span_um 30.0
set direct_flops_max 16
set direct_span_um 20.0
set gate_leaves_max 6
set gate_span_um 70.0
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]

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

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Median cuts of items {point payload} along the longer side until each part fits
proc cut {items limit count_max} {
  set points [lmap item $items {lindex $item 0}]
  if {[llength $items] <= 1 || ([span $points] <= $limit && [llength $items] <= $count_max)} {
    return [list $items]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex $a 0 $axis] - [lindex $b 0 $axis]}
  }} $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut [lrange $sorted 0 [expr {$half - 1}]] $limit $count_max] \
    [cut [lrange $sorted $half end] $limit $count_max]]
}

# Gate cells from the slow corner's models: an ICGx5 drives 27 fF within 60 ps, about 16 clock pins with their wire
proc gate_master {direct count} {
  set size [expr {$direct && $count <= 8 ? "x3" : "x5"}]
  return [[ord::get_db] findMaster ICG${size}_ASAP7_75t_SL]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set dbu_leaf_span [expr {round($leaf_span_um * $dbu)}]
set dbu_gate_span [expr {round($gate_span_um * $dbu)}]
set counts [dict create gates 0 direct 0 split 0 copies 0 leaves 0 flops 0]
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $output]
  if {[llength $sinks] == 0} {
    continue
  }
  dict incr counts gates
  dict incr counts flops [llength $sinks]
  set items [lmap iterm $sinks {list [sink_point $iterm] $iterm}]
  set points [lmap item $items {lindex $item 0}]

  # Gate that drives its flip-flops directly
  if {[llength $sinks] <= $direct_flops_max && [span $points] <= round($direct_span_um * $dbu)} {
    $gate swapMaster [gate_master 1 [llength $sinks]]
    lassign [centroid $points] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict incr counts direct
    continue
  }

  # Leaves, then parts of at most a gate's span
  set leaves [cut $items $dbu_leaf_span $leaf_flops_max]
  set leaf_items [lmap leaf $leaves {list [centroid [lmap item $leaf {lindex $item 0}]] $leaf}]
  set parts [cut $leaf_items $dbu_gate_span $gate_leaves_max]
  if {[llength $parts] > 1} {
    dict incr counts split
  }
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [gate_master 0 0] "[$gate getName]_part$index"]
      foreach pin {CLK ENA SE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$copy findITerm $pin] connect $source
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_part$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      dict incr counts copies
    }
    $copy swapMaster [gate_master 0 0]
    lassign [centroid [lmap leaf_item $part {lindex $leaf_item 0}]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED

    set leaf_index 0
    foreach leaf_item $part {
      lassign $leaf_item point leaf
      set name "[$copy getName]_leaf$leaf_index"
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set leaf_net [odb::dbNet_create $block "${name}_clk"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      foreach item $leaf {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $buffer setLocation {*}$point
      $buffer setPlacementStatus PLACED
      incr leaf_index
      dict incr counts leaves
    }
    incr index
  }
}
puts [format "clock_gates: %d gates over %d flip-flops, %d driving them directly, %d split into %d more, %d leaf buffers" \
  [dict get $counts gates] [dict get $counts flops] [dict get $counts direct] [dict get $counts split] \
  [dict get $counts copies] [dict get $counts leaves]]
