# ECO route: the repairs made again on the routed block, and the touched nets and their neighbours routed alone

set start [clock seconds]
set results $::env(RESULTS_DIR)
set work $::env(ECO_ROUTE_WORK)
file delete -force $work
file mkdir $work

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc write_names {path names} {
  set file [open $path w]
  puts $file [join $names \n]
  close $file
}

# Repaired cells on the routed block
# The corner sessions' databases hold the wires as extraction reordered them, and KLayout's DEF reader drops the
# short end segments of such paths. So the repairs are made again, by name, on the block as the router wrote it:
# cells added, resized, moved and removed, and every pin whose net changed.
read_db $results/6_1_fill.odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
remove_fillers

set cells [dict create]
set ports [dict create]
set net_types [dict create]
set file [open $::env(ECO_CELLS)]
while {[gets $file line] >= 0} {
  set fields [lassign $line kind name]
  switch $kind {
    cell {
      dict set cells $name $fields
    }
    port {
      dict set ports $name [lindex $fields 0]
    }
    net {
      dict set net_types $name [lindex $fields 0]
    }
  }
}
close $file
if {[dict size $cells] == 0 || [dict size $net_types] == 0} {
  error "eco_route: no cells or nets in $::env(ECO_CELLS)"
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType [dict get $::net_types $name]
  }
  return $net
}

set removed {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    lappend removed $inst
  }
}
set changed_cells {}
set touched [dict create]
array set count {added 0 resized 0 swapped 0 moved 0 removed 0}
dict for {name fields} $cells {
  lassign $fields master_name x y orient status pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_route: no master $master_name for $name"
  }
  set inst [$block findInst $name]
  set kind ""
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $master $name]
    set kind added
  } elseif {[[$inst getMaster] getName] ne $master_name} {
    regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
    set kind [expr {$twin eq $master_name ? "swapped" : "resized"}]
    $inst swapMaster $master
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    if {$kind in {"" swapped}} {
      set kind moved
    }
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  if {$kind ne ""} {
    $inst setPlacementStatus $status
    incr count($kind)
  }

  # Pins onto their repaired nets
  set wanted [dict create {*}$pins]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" || [$net isSpecial] ? "" : [$net getName]}]
    set want [expr {[dict exists $wanted $pin] ? [dict get $wanted $pin] : ""}]
    if {$now eq $want} {
      if {$kind ni {"" swapped} && $now ne ""} {
        dict set touched $now 1
      }
      continue
    }
    if {$now ne ""} {
      dict set touched $now 1
      $iterm disconnect
    }
    if {$want ne ""} {
      dict set touched $want 1
      $iterm connect [net_named $want]
    }
  }
  if {$kind ni {"" swapped}} {
    set box [$inst getBBox]
    lappend changed_cells [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {name net_name} $ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set now [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$now ne $net_name} {
    foreach changed [list $now $net_name] {
      if {$changed ne ""} {
        dict set touched $changed 1
      }
    }
    $bterm disconnect
    if {$net_name ne ""} {
      $bterm connect [net_named $net_name]
    }
  }
}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr count(removed)
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $net_types [$net getName]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
global_connect

# The repaired block must now match the corner sessions' cell for cell
if {[llength [$block getInsts]] != [dict size $cells]} {
  error "eco_route: [llength [$block getInsts]] cells on the block against [dict size $cells] repaired"
}
puts "eco_route: $count(added) cells added, $count(resized) resized, $count(swapped) swapped to their SLVT twins,\
  $count(moved) moved, $count(removed) removed, [dict size $touched] nets with changed cells or pins, [elapsed]"

# Nets to route
# The nets that the corner sessions listed are added to those that the replay found, which should hold them all.
# Nets with a single pin left lose their wires and need no route.
set listed 0
set file [open $::env(ECO_NETS)]
foreach name [split [read $file] \n] {
  if {$name ne "" && [$block findNet $name] ne "NULL" && ![dict exists $touched $name]} {
    dict set touched $name 1
    incr listed
  }
}
close $file
puts "eco_route: $listed nets listed by the corner sessions and not found changed by the replay"

set names {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend names $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set names [lsort $names]
write_names $work/touched.txt $names

# Untouched nets whose M1 or M2 wires cross a new or changed cell are routed too, since the router may not move
# their wires and their markers would stay.
write_def $work/block.def
set file [open $work/cells.txt w]
puts $file [join $changed_cells \n]
close $file
exec python3 $::env(FLOW_DIR)/nets_over.py $work/block.def $work/cells.txt --skip $work/touched.txt \
  > $work/crossing.txt 2>@ stderr
set crossing {}
set file [open $work/crossing.txt]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  lappend crossing [$net getName]
}
close $file
set names [lsort -unique [concat $names $crossing]]
write_names $work/nets.txt $names
puts "eco_route: [llength $names] nets to route, [expr {[llength $names] - [llength $crossing]}] touched and\
  [llength $crossing] crossing new or changed cells, [elapsed]"

# Guides of the listed nets alone
# The routed block holds the guides of global route for every net, and the detailed router routes every net that
# has guides, over its old wires. So every guide goes and the listed nets lose their wires; global route passes
# over every net that has wires, so it then routes the listed nets alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
foreach net [$block getNets] {
  $net clearGuides
}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50 -verbose
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] == 0} {
    continue
  }
  if {[lsearch -sorted -exact $names [$net getName]] < 0} {
    puts "eco_route: untouched net [$net getName] got guides, which are cleared"
    $net clearGuides
  } else {
    incr guided
  }
}
if {$guided != [llength $names]} {
  error "eco_route: $guided of [llength $names] nets to route have guides"
}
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
puts "eco_route: guides for the $guided nets, [elapsed]"

# Detailed route in a scratch session
# On the block itself detailed_route walks every route box of the die in its first three passes, whatever the
# number of nets. So the listed nets are routed in a session read from the DEF that keeps only the nets near them,
# with their wires and cells, and each pass adds the nets that the one before moved or left markers on.
set lefs [list $::env(PLATFORM_DIR)/lef/[$tech getName].lef]
foreach lib [$db getLibs] {
  lappend lefs $::env(PLATFORM_DIR)/lef/[$lib getName].lef
}
foreach lef $lefs {
  if {![file exists $lef]} {
    error "eco_route: no LEF $lef for the scratch session"
  }
}
set ::env(ROUTE_LEFS) $lefs
set ::env(ROUTE_WORK) $work
# A pass that stops on a pin without an access point (DRT-1231), on a net that was not listed, is run again with that
# pin's net listed too, so that its wires go and it is routed with the others.
for {set pass 1} {1} {incr pass} {
  puts "eco_route: scratch pass $pass with [llength $names] nets, [elapsed]"
  file delete -force $work/drc.rpt $work/wires.txt $work/others.txt
  set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] $::env(FLOW_DIR)/eco_route_scratch.tcl \
    > $work/scratch_$pass.log 2>@1} message]
  set file [open $work/scratch_$pass.log]
  set text [read $file]
  close $file
  puts -nonewline $text
  if {$failed} {
    set others {}
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_route: scratch pass $pass stopped on $pin_name, whose net is not found: $message"
      }
      lappend others [[$iterm getNet] getName]
    }
    set others [lsort -unique $others]
    if {[llength $others] == 0 || [llength [lsort -unique [concat $names $others]]] == [llength $names]} {
      error "eco_route: scratch pass $pass stopped: $message"
    }
    puts "eco_route: scratch pass $pass stopped on pins without an access point; their nets are listed: $others"
  } else {
    set file [open $work/others.txt]
    set others [split [string trim [read $file]] \n]
    close $file
  }
  if {[llength $others] == 0} {
    break
  }
  if {$pass == 4} {
    error "eco_route: after $pass passes the router still moved or marked [llength $others] other nets:\
      [lrange $others 0 9]"
  }
  set names [lsort -unique [concat $names $others]]
  write_names $work/nets.txt $names
}

# Wire shapes, sorted, to compare two copies of a wire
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

# New wires into the block, each compared shape by shape with the scratch session's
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
          error "eco_route: via $via of $name is not in the block"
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
    error "eco_route: the copied wire of $name differs from the scratch session's"
  }
  lappend copied $name
}
close $file

# Open nets and markers
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {![file exists $work/drc.rpt]} {
  error "eco_route: the router wrote no marker report"
}
set file [open $work/drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
puts $report "nets routed again: [llength $copied]"
puts $report "router markers after the route: $markers"
puts $report "route time: [expr {[clock seconds] - $start}] s"
close $report
puts "eco_route: [llength $copied] nets routed, $markers markers, [elapsed]"
if {[llength $open] > 0} {
  error "eco_route: [llength $open] nets without wires: [lrange $open 0 9]"
}
if {$markers > 0} {
  error "eco_route: $markers markers of the router's checker in $work/drc.rpt"
}
write_db $::env(ECO_ROUTE_OUTPUT)
