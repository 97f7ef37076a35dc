# Clock gates by spread, each driving its flip-flops directly or through one level of leaf buffers
# Synthesis gives each enable one gate, and the scatter FIFO entries, holding registers and lane registers spread
# their flip-flops over 100 to 160 um. The tree builder puts two buffer levels below every gate it is given, so the
# gated nets are built here instead and the builder is given only the nets above the gates. A gate's flip-flops are
# cut into leaves by median cuts, and a gate whose leaves spread too far is cloned once a part.

source $::env(FLOW_DIR)/clock_gate_limits.tcl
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

# Copy of a gate with the given inputs on the gate's nets, driving a clock net of its own; returns {copy net}
proc gate_copy {gate master suffix pins} {
  global block counts
  set copy [odb::dbInst_create $block $master "[$gate getName]$suffix"]
  foreach pin $pins {
    set source [[$gate findITerm $pin] getNet]
    if {$source ne "NULL"} {
      [$copy findITerm $pin] connect $source
    }
  }
  set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]$suffix"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  dict incr counts copies
  return [list $copy $net]
}

# The ready of the egress port, or a buffer chain from it
proc is_ready_net {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "m_axis_tready"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A cell of combinational logic, neither a register nor a clock gate nor a macro
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} [$master getName]]}]
}

# The ready net that a cell's inputs reach within depth cells, or NULL
proc cone_ready_net {cell depth} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[is_ready_net $net]} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$depth > 0 && $driver ne "NULL" && [is_logic [$driver getInst]]} {
      set found [cone_ready_net [$driver getInst] [expr {$depth - 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# An enable cell of the RTL's form, early | (taken & ready), built from the RTL's kept nets <enable>_early and
# <enable>_taken and placed at the part's gate, so that the ready passes one cell between its buffers and the gate.
# Synthesis may build the enable from other terms with the ready several cells deep; the kept nets hold the same
# function.
set enable_master [[ord::get_db] findMaster AO21x1_ASAP7_75t_SL]
proc ready_enable {enable_name ready_net index x y} {
  global block enable_master
  set terms {}
  foreach suffix {_taken _early} {
    set net [$block findNet "$enable_name$suffix"]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "clock_gates: the egress enable $enable_name has no driven net $enable_name$suffix"
    }
    lappend terms $net
  }
  set name "[string map {. _} $enable_name]_ready$index"
  set cell [odb::dbInst_create $block $enable_master $name]
  set output_net [odb::dbNet_create $block "${name}_y"]
  [$cell findITerm A1] connect $ready_net
  [$cell findITerm A2] connect [lindex $terms 0]
  [$cell findITerm B] connect [lindex $terms 1]
  [$cell findITerm Y] connect $output_net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict incr ::counts enable_copies
  return $output_net
}

# A net that drives no cell input and no port
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Logic cells whose outputs drive no load, from the given net back through their inputs
proc remove_unloaded {net} {
  if {$net eq "NULL" || ![unloaded $net]} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_logic [$driver getInst]]} {
    return
  }
  set cell [$driver getInst]
  set inputs {}
  set outputs {}
  foreach iterm [$cell getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $pin_net
    } elseif {[$iterm isOutputSignal]} {
      if {![unloaded $pin_net]} {
        return
      }
      lappend outputs $pin_net
    }
  }
  odb::dbInst_destroy $cell
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  dict incr ::counts enable_removed
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

set copy_serial 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set dbu_leaf_span [expr {round($leaf_span_um * $dbu)}]
set dbu_gate_span [expr {round($gate_span_um * $dbu)}]
set counts [dict create gates 0 direct 0 split 0 copies 0 leaves 0 flops 0 egress 0 enable_copies 0 enable_removed 0]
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

  # Egress gate: parts that drive their flip-flops directly, each with its own enable cell
  # m_axis_tready decides the egress enables, and a gate is clocked its own delay and its leaf's ahead of its
  # flip-flops, so the port's input and the egress outputs share that lead. Without leaves the lead is the gate's
  # delay alone. The RTL writes each enable as early | (taken & ready) with the two terms kept as nets, and each part
  # gets its own AO21 of them beside its gate, which takes the ready straight from its buffers, so each enable net
  # stays short and the ready passes one cell.
  set egress_sinks [llength [lsearch -all -inline -regexp [lmap iterm $sinks {[$iterm getInst] getName}] \
    $egress_pattern]]
  if {$egress_sinks * 2 > [llength $sinks]} {
    set enable_net [[$gate findITerm ENA] getNet]
    set enable_driver [expr {$enable_net eq "NULL" ? "NULL" : [$enable_net getFirstOutput]}]
    if {$enable_driver eq "NULL"} {
      error "clock_gates: the egress gate [$gate getName] has no enable driver"
    }
    set gate_enable_net $enable_net
    # Past any buffers that placement put on the enable net
    set enable_cell [$enable_driver getInst]
    while {[regexp {^(BUF|HB)} [[$enable_cell getMaster] getName]]} {
      set enable_net [[$enable_cell findITerm A] getNet]
      set enable_driver [expr {$enable_net eq "NULL" ? "NULL" : [$enable_net getFirstOutput]}]
      if {$enable_driver eq "NULL"} {
        error "clock_gates: the egress gate [$gate getName] has a buffer with no driver on its enable"
      }
      set enable_cell [$enable_driver getInst]
    }
    set ready_net [cone_ready_net $enable_cell 3]
    if {$ready_net eq "NULL"} {
      error "clock_gates: m_axis_tready reaches the enable of the egress gate [$gate getName] through no three cells"
    }
    set enable_name [$enable_net getName]
    set parts [cut $items [expr {round($egress_span_um * $dbu)}] $egress_flops_max]
    set index 0
    foreach part $parts {
      set part_points [lmap item $part {lindex $item 0}]
      lassign [centroid $part_points] x y
      if {$index == 0} {
        set copy $gate
        set net $output
        [$copy findITerm ENA] disconnect
      } else {
        lassign [gate_copy $gate [gate_master 1 [llength $part]] _direct$index {CLK SE}] copy net
        foreach item $part {
          set iterm [lindex $item 1]
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$copy findITerm ENA] connect [ready_enable $enable_name $ready_net $index $x $y]
      $copy swapMaster [gate_master 1 [llength $part]]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
    # The synthesized enable and any buffers on it, once no gate takes it
    remove_unloaded $gate_enable_net
    dict incr counts egress
    dict incr counts direct [llength $parts]
    continue
  }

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
      lassign [gate_copy $gate [gate_master 0 0] _part$index {CLK ENA SE}] copy net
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
puts [format "clock_gates: %d egress gates, each in parts that drive their flip-flops directly, %d enable cells built, %d cells of the synthesized enables removed" \
  [dict get $counts egress] [dict get $counts enable_copies] [dict get $counts enable_removed]]
