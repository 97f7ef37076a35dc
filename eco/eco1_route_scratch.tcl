# ECO 1, route, second step: detailed route of the listed nets alone, with the wires of every other net kept

set start [clock seconds]
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $threads
set work [expr {[info exists ::env(ROUTE_WORK)] ? $::env(ROUTE_WORK) : "[file rootname $::env(ROUTE_OUTPUT)].scratch"}]
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "main"}]

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc read_names {path} {
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $file
  return $names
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

if {$step eq "scratch"} {
  foreach lef $::env(ROUTE_LEFS) {
    read_lef $lef
  }
  read_def $work/block.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set names [read_names $::env(ROUTE_NETS)]
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }

  # Guides of the listed nets, and the bins within the margin of them
  set margin [expr {round([expr {[info exists ::env(ROUTE_MARGIN)] ? $::env(ROUTE_MARGIN) : 10}] * $dbu)}]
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
  set boxes 0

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
  if {[file exists $work/drc.rpt]} {
    set file [open $work/drc.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
      if {![dict exists $routed $name]} {
        dict set others $name 1
      }
    }
    close $file
  }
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
  exit
}

# Main session
read_db $::env(ROUTE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set names [read_names $::env(ROUTE_NETS)]
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    error "route: net $name is not in $::env(ROUTE_INPUT)"
  }
}

proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [wire_data $net]
}

# Scratch session
# On the block itself, detailed_route walks every route box of the die in its first three passes, whatever the
# number of nets. So the listed nets are routed in a session read from the DEF that holds only the nets near them,
# with their wires and cells, and the new wires are copied back.
file mkdir $work
file delete -force $work/drc.rpt $work/wires.txt
set file [open $work/guides.txt w]
foreach name $names {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    puts $file [list $name [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
}
close $file
write_def $work/block.def

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lefs [list $platform/lef/[$tech getName].lef]
foreach lib [[ord::get_db] getLibs] {
  lappend lefs $platform/lef/[$lib getName].lef
}
foreach lef $lefs {
  if {![file exists $lef]} {
    error "route: no LEF $lef for the scratch session"
  }
}
set ::env(ROUTE_LEFS) $lefs
set ::env(ROUTE_STEP) scratch
set ::env(ROUTE_WORK) $work
# Passes, each with the nets that the one before moved or left markers on
for {set pass 1} {1} {incr pass} {
  puts "route: scratch pass $pass with [llength $names] nets in $work, [elapsed]"
  exec openroad -exit -no_init -threads $threads [info script] >@ stdout 2>@ stderr
  set file [open $work/others.txt]
  set others [split [string trim [read $file]] \n]
  close $file
  if {[llength $others] == 0} {
    break
  }
  if {$pass == 4} {
    error "route: after $pass passes the router still moved or marked [llength $others] other nets: [lrange $others 0 9]"
  }
  set names [concat $names $others]
  set file [open $::env(ROUTE_NETS) w]
  puts $file [join $names \n]
  close $file
}
set ::env(ROUTE_STEP) main

# New wires into the database
set encoder [odb::dbWireEncoder]
set file [open $work/wires.txt]
set copied {}
while {[gets $file line] >= 0} {
  lassign $line name codes shapes
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach code $codes {
    set values [lassign $code kind]
    switch -- $kind {
      PATH {
        lassign $values layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      JUNCTION {
        lassign $values junction layer type
        $encoder newPath [dict get $junctions $junction] $type
      }
      SHORT {
        lassign $values junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      POINT {
        lassign $values x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $values x y extension id
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      TECH_VIA {
        lassign $values via id
        dict set junctions $id [$encoder addTechVia [$tech findVia $via]]
      }
      VIA {
        lassign $values via id
        if {[$block findVia $via] eq "NULL"} {
          error "route: via $via of $name is not in the block"
        }
        dict set junctions $id [$encoder addVia [$block findVia $via]]
      }
      RECT {
        $encoder addRect {*}$values
      }
    }
  }
  $encoder end
  if {[wire_shapes [$net getWire]] ne $shapes} {
    error "route: the copied wire of $name differs from the scratch session's"
  }
  lappend copied $name
}
close $file

# Open nets, markers and changed wires
set open {}
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [wire_data $net]} {
    lappend changed $name
  }
}
set markers 0
if {[file exists $work/drc.rpt]} {
  set file [open $work/drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
}
puts "route: [llength $copied] nets routed, $markers markers, [llength $changed] nets re-routed in all, [elapsed]"
if {[llength $open] > 0} {
  error "route: [llength $open] nets without wires: [lrange $open 0 9]"
}
if {$markers > 0} {
  error "route: $markers markers of the router's checker in $work/drc.rpt"
}
write_db $::env(ROUTE_OUTPUT)
