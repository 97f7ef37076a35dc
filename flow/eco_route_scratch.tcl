# Scratch session of the ECO route: the listed nets routed in detail among the nets near them, read from the DEF

set start [clock seconds]
set work $::env(ROUTE_WORK)

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# Shapes of a wire, sorted, to compare two copies of it
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $work/block.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set file [open $work/nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set routed [dict create]
foreach name $names {
  dict set routed $name 1
}

# Guides of the listed nets, and the bins within 10 um of them
set margin [expr {10 * $dbu}]
set bin [expr {max($margin, 5 * $dbu)}]
set near_bins [dict create]
proc mark_bins {x1 y1 x2 y2} {
  for {set i [expr {($x1 - $::margin) / $::bin}]} {$i <= ($x2 + $::margin) / $::bin} {incr i} {
    for {set j [expr {($y1 - $::margin) / $::bin}]} {$j <= ($y2 + $::margin) / $::bin} {incr j} {
      dict set ::near_bins $i,$j 1
    }
  }
}
proc near {box} {
  for {set i [expr {[$box xMin] / $::bin}]} {$i <= [$box xMax] / $::bin} {incr i} {
    for {set j [expr {[$box yMin] / $::bin}]} {$j <= [$box yMax] / $::bin} {incr j} {
      if {[dict exists $::near_bins $i,$j]} {
        return 1
      }
    }
  }
  return 0
}
set file [open $work/guides.txt]
while {[gets $file line] >= 0} {
  lassign $line name layer via_layer x1 y1 x2 y2 congested
  set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
  odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  mark_bins $x1 $y1 $x2 $y2
}
close $file
set unguided {}
foreach name $names {
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach pin $pins {
    mark_bins {*}$pin
  }
  # A net without guides is routed globally below, inside the box of its pins as a rule.
  if {[llength [$net getGuides]] == 0 && [llength $pins] > 1} {
    lappend unguided $name
    set x1 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    mark_bins $x1 $y1 $x2 $y2
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "scratch: [dict size $near_bins] bins of [expr {$bin / double($dbu)}] um near the nets to route"

# Other nets near them keep their wires, without guides, as ordinary nets, so that the router's checker judges
# the new wires against them with every rule (against special wires it passed corner spacing that sign-off
# failed). Nets further away lose their wires and become special, so that nothing routes them.
set held 0
set near_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set near 0
    $path_iterator begin $wire
    while {!$near && [$path_iterator getNextPath $wire_path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        if {[near [$path_shape cget -shape]]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      dict set near_nets [$net getName] [wire_shapes $wire]
      incr held
      continue
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# Cells away from them, except those on the kept nets, whose wires must still end on pins
set kept_cells {}
foreach name [dict keys $near_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set kept_cells [[$iterm getInst] getName] 1
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![near [$inst getBBox]] && ![dict exists $kept_cells [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scratch: $held nets near them kept with their wires, $removed cells removed, [llength [$block getInsts]] kept, [elapsed]"

# Nets without guides get them from a global route of the listed nets alone.
if {[llength $unguided] > 0} {
  puts "scratch: [llength $unguided] nets without guides, routed globally here: [lrange $unguided 0 9]"
  global_route -allow_congestion
}

detailed_route -output_drc $work/drc.rpt -verbose 1

# Nets kept whose wires the router moved, and nets named by a marker, go on the list of the next pass.
set others {}
dict for {name shapes} $near_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
    dict set others $name 1
  }
}
if {![file exists $work/drc.rpt]} {
  error "scratch: the router wrote no marker report"
}
set file [open $work/drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
  if {![dict exists $routed $name]} {
    dict set others $name 1
  }
}
close $file
set file [open $work/others.txt w]
puts $file [join [dict keys $others] \n]
close $file
puts "scratch: [dict size $others] other nets moved or marked: [lrange [dict keys $others] 0 9]"

# New wires, as the decoder reads them
# The decoder gives a patch's offsets to Tcl only by reference, so patches are read from the wire's data, in order.
set decoder [odb::dbWireDecoder]
set file [open $work/wires.txt w]
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  set codes {}
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $code \
      $odb::dbWireDecoder_PATH {
        lappend codes [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend codes [list JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend codes [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend codes [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend codes [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend codes [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend codes [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_RECT {
        set patches [lassign $patches patch]
        lappend codes [list RECT {*}$patch]
      } \
      $odb::dbWireDecoder_RULE {} \
      $odb::dbWireDecoder_ITERM {} \
      $odb::dbWireDecoder_BTERM {} \
      default {
        error "scratch: wire code $code of $name is not handled"
      }
  }
  puts $file [list $name $codes [wire_shapes $wire]]
}
close $file
puts "scratch: done, [elapsed]"
