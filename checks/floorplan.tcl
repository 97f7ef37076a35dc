# Floorplan of a database against the committed record, or the record written from a database

set constraint_files {constraints/func.sdc constraints/shift.sdc constraints/periods.tcl}
set power_nets {VDD VSS}
set shown_per_kind 10

proc fail {message} {
  puts "floorplan: FAIL: $message"
  exit 1
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc text_sha256 {text} {
  return [lindex [exec sha256sum << $text] 0]
}

# Floorplan of the loaded database, chain list and constraints, as record lines
proc measure {chains_file root} {
  global constraint_files power_nets
  set block [ord::get_db_block]
  set lines {}

  # Outline
  lappend lines "units [$block getDbUnitsPerMicron]"
  lappend lines "die [box_text [$block getDieArea]]"
  lappend lines "core [box_text [$block getCoreArea]]"

  # Rows and tracks
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows "[[$row getSite] getName] $x $y [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]"
  }
  lappend lines "rows [llength $rows] sha256 [text_sha256 [join [lsort $rows] \n]]"
  set tracks {}
  foreach grid [$block getTrackGrids] {
    set track "track [[$grid getTechLayer] getName] x"
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      append track " [join [$grid getGridPatternX $index] ,]"
    }
    append track " y"
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      append track " [join [$grid getGridPatternY $index] ,]"
    }
    lappend tracks $track
  }
  lappend lines "tracks [llength $tracks]"
  lappend lines {*}[lsort $tracks]

  # Ports in database order; pins separated by a bar
  set ports [$block getBTerms]
  lappend lines "ports [llength $ports]"
  foreach bterm $ports {
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes "[[$box getTechLayer] getName] [box_text $box]"
      }
      lappend pins [join [lsort $boxes] " "]
    }
    lappend lines [string trimright "port [$bterm getName] [$bterm getIoType] [join [lsort $pins] { | }]"]
  }

  # Macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend macros "macro [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  lappend lines "macros [llength $macros]"
  lappend lines {*}[lsort $macros]

  # Power grid: special wires and vias of each supply net
  foreach name $power_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "no special net $name in the database"
    }
    set shapes {}
    set counts [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          lappend shapes "$layer via [$via getName] [$box getViaXY] [$box getWireShapeType]"
        } else {
          set layer [[$box getTechLayer] getName]
          lappend shapes "$layer [$box getWireShapeType] [box_text $box]"
        }
        dict incr counts $layer
      }
    }
    if {[llength $shapes] == 0} {
      error "no special wires on $name"
    }
    lappend lines "power $name shapes [llength $shapes] sha256 [text_sha256 [join [lsort $shapes] \n]]"
    foreach layer [lsort [dict keys $counts]] {
      lappend lines "power $name $layer [dict get $counts $layer]"
    }
  }

  # Mode constraints
  foreach file $constraint_files {
    if {![file readable $root/$file]} {
      error "no file $root/$file"
    }
    lappend lines "constraints $file sha256 [lindex [exec sha256sum $root/$file] 0]"
  }
  # Clock periods of the speed grade, as the constraints read them
  set reader [interp create]
  $reader eval [list source $root/constraints/periods.tcl]
  foreach name {core_period cfg_period shift_period} {
    lappend lines "period $name [$reader eval [list set $name]]"
  }
  interp delete $reader

  # Scan chains: clock and ports, the length is left to the placement check
  set chains {}
  set handle [open $chains_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+\d+\s+(\S+)\s+(\S+)(\s|$)} $line -> index clock scan_in scan_out]} {
      close $handle
      error "unparsed line in $chains_file: $line"
    }
    lappend chains [list $index "chain $index $clock $scan_in $scan_out"]
  }
  close $handle
  if {[llength $chains] == 0} {
    error "no chain in $chains_file"
  }
  lappend lines "chains [llength $chains]"
  foreach chain [lsort -integer -index 0 $chains] {
    lappend lines [lindex $chain 1]
  }
  return $lines
}

# Record lines into a dictionary; every count line must agree with its items
proc parse {lines source} {
  set record [dict create ports {} port_order {} macros {} tracks {} power {} constraints {} chains {}]
  set counts [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set rest [lrange $words 1 end]
    switch -regexp -matchvar match -- $line {
      {^(units|die|core|rows) } {
        dict set record [lindex $words 0] $rest
      }
      {^(tracks|ports|macros|chains) (\d+)$} {
        dict set counts [lindex $match 1] [lindex $match 2]
      }
      {^track (\S+) (x .*)$} {
        dict set record tracks [lindex $match 1] [lindex $match 2]
      }
      {^port (\S+) (\S+)( (.*))?$} {
        set name [lindex $match 1]
        if {[dict exists $record ports $name]} {
          error "$source line $number: port $name twice"
        }
        dict set record ports $name [list [lindex $match 2] [lindex $match 4]]
        dict lappend record port_order $name
      }
      {^macro (\S+) (.*)$} {
        dict set record macros [lindex $match 1] [lindex $match 2]
      }
      {^power (\S+) shapes (\d+) sha256 ([0-9a-f]{64})$} {
        dict set record power [lindex $match 1] shapes [lindex $match 2]
        dict set record power [lindex $match 1] sha256 [lindex $match 3]
      }
      {^power (\S+) (\S+) (\d+)$} {
        dict set record power [lindex $match 1] layers [lindex $match 2] [lindex $match 3]
      }
      {^constraints (\S+) sha256 ([0-9a-f]{64})$} {
        dict set record constraints [lindex $match 1] [lindex $match 2]
      }
      {^period (\S+) (\d+)$} {
        dict set record constraints "period [lindex $match 1]" [lindex $match 2]
      }
      {^chain (\d+) (.*)$} {
        dict set record chains [lindex $match 1] [lindex $match 2]
      }
      default {
        error "$source line $number not understood: $line"
      }
    }
  }
  foreach key {units die core rows} {
    if {![dict exists $record $key]} {
      error "$source gives no $key"
    }
  }
  foreach key {tracks ports macros chains} {
    if {![dict exists $counts $key]} {
      error "$source gives no count of $key"
    }
    if {[dict size [dict get $record $key]] != [dict get $counts $key]} {
      error "$source lists [dict size [dict get $record $key]] $key, not its count [dict get $counts $key]"
    }
  }
  if {[dict size [dict get $record power]] == 0 || [dict size [dict get $record constraints]] == 0} {
    error "$source gives no power grid or no constraints"
  }
  dict for {net entry} [dict get $record power] {
    if {![dict exists $entry sha256] || ![dict exists $entry layers]} {
      error "$source gives no shape list or no layer counts for $net"
    }
    if {[tcl::mathop::+ {*}[dict values [dict get $entry layers]]] != [dict get $entry shapes]} {
      error "$source gives layer counts for $net that do not add up to its [dict get $entry shapes] shapes"
    }
  }
  return $record
}

# Coordinates of a record text in um, other words unchanged
proc in_um {text} {
  global dbu
  set words {}
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string is integer -strict $word]} {
      set word [format %.3f [expr {$word / $dbu}]]
    }
    lappend words $word
  }
  return [join $words " "]
}

# First differences of one kind, added to the problems of a group
proc differs {group kind items} {
  global problems shown_per_kind
  if {[llength $items] == 0} {
    return
  }
  set shown [join [lrange $items 0 [expr {$shown_per_kind - 1}]] "; "]
  if {[llength $items] > $shown_per_kind} {
    append shown "; and [expr {[llength $items] - $shown_per_kind}] more"
  }
  dict lappend problems $group "[llength $items] $kind: $shown"
}

# Items of a dictionary kind that are missing, extra or changed
proc compare_items {group noun recorded measured {format_value in_um}} {
  set missing {}
  set extra {}
  set changed {}
  dict for {name value} $recorded {
    if {![dict exists $measured $name]} {
      lappend missing $name
    } elseif {[dict get $measured $name] ne $value} {
      lappend changed "$name [$format_value [dict get $measured $name]], recorded [$format_value $value]"
    }
  }
  dict for {name value} $measured {
    if {![dict exists $recorded $name]} {
      lappend extra "$name [$format_value $value]"
    }
  }
  differs $group "$noun missing" $missing
  differs $group "$noun not in the record" $extra
  differs $group "$noun changed" $changed
}

proc as_is {text} {
  return $text
}

if {[catch {
  foreach name {CHECK_ODB CHECK_CHAINS CHECK_ROOT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set write_mode [info exists ::env(FLOORPLAN_WRITE)]
  if {!$write_mode && ![info exists ::env(CHECK_FLOORPLAN)]} {
    error "neither CHECK_FLOORPLAN (record to check against) nor FLOORPLAN_WRITE (record to write) is set"
  }
  if {![file exists $::env(CHECK_ODB)]} {
    error "no database $::env(CHECK_ODB)"
  }
  if {![file readable $::env(CHECK_CHAINS)]} {
    error "no chain list $::env(CHECK_CHAINS)"
  }
  if {!$write_mode && ![file readable $::env(CHECK_FLOORPLAN)]} {
    error "no record $::env(CHECK_FLOORPLAN)"
  }

  read_db $::env(CHECK_ODB)
  if {[ord::get_db_block] eq "NULL"} {
    error "no block in $::env(CHECK_ODB)"
  }
  set measured_lines [measure $::env(CHECK_CHAINS) $::env(CHECK_ROOT)]
  set measured [parse $measured_lines "the database"]
  set dbu [expr {double([lindex [dict get $measured units] 0])}]

  # Generator: the record is written whole or not at all
  if {$write_mode} {
    set source release
    if {[info exists ::env(FLOORPLAN_SOURCE)]} {
      set source $::env(FLOORPLAN_SOURCE)
    }
    set partial $::env(FLOORPLAN_WRITE).partial
    set handle [open $partial w]
    puts $handle "# Generated by make floorplan-record (checks/floorplan.tcl) from $source [file tail $::env(CHECK_ODB)] and its scan chain list [file tail $::env(CHECK_CHAINS)]; regenerate it rather than edit it"
    puts $handle "# Coordinates in database units; rows and power shapes as a count and a SHA-256 of their sorted list"
    if {[info exists ::env(FLOORPLAN_NOTE)] && $::env(FLOORPLAN_NOTE) ne ""} {
      puts $handle "# $::env(FLOORPLAN_NOTE)"
    }
    puts $handle [join $measured_lines "\n"]
    close $handle
    file rename -force $partial $::env(FLOORPLAN_WRITE)
    puts "floorplan: wrote $::env(FLOORPLAN_WRITE) from $::env(CHECK_ODB): [dict size [dict get $measured ports]] ports, [dict size [dict get $measured macros]] macros, [dict size [dict get $measured chains]] chains"
    exit 0
  }

  set handle [open $::env(CHECK_FLOORPLAN)]
  set recorded [parse [split [read $handle] "\n"] $::env(CHECK_FLOORPLAN)]
  close $handle
  puts "floorplan: $::env(CHECK_ODB) and $::env(CHECK_CHAINS) against $::env(CHECK_FLOORPLAN)"
  if {[info exists ::env(CHECK_WORK)]} {
    file mkdir $::env(CHECK_WORK)
    set handle [open $::env(CHECK_WORK)/floorplan_measured.txt w]
    puts $handle "# Floorplan measured on $::env(CHECK_ODB), in the record's format"
    puts $handle [join $measured_lines "\n"]
    close $handle
  }
} message]} {
  fail "cannot run: $message"
}

set problems [dict create]
set summary [dict create]

# Outline
if {[dict get $measured units] ne [dict get $recorded units]} {
  differs outline "database units changed" [list "[dict get $measured units] per um, recorded [dict get $recorded units]"]
}
foreach key {die core} {
  if {[dict get $measured $key] ne [dict get $recorded $key]} {
    differs outline "$key areas changed (um)" [list "[in_um [dict get $measured $key]], recorded [in_um [dict get $recorded $key]]"]
  }
}
lassign [dict get $measured die] x0 y0 x1 y1
dict set summary outline [format "die %.3f x %.3f um, core as recorded" [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}]]

# Rows and tracks
if {[dict get $measured rows] ne [dict get $recorded rows]} {
  differs rows "row lists differ" [list "[dict get $measured rows], recorded [dict get $recorded rows]"]
}
dict set summary rows "[lindex [dict get $measured rows] 0] rows as recorded"
compare_items tracks "track layers" [dict get $recorded tracks] [dict get $measured tracks] as_is
dict set summary tracks "[dict size [dict get $measured tracks]] layers as recorded"

# Ports: direction, pins and order
set missing {}
set extra {}
set directions {}
set moved {}
dict for {name entry} [dict get $recorded ports] {
  if {![dict exists $measured ports $name]} {
    lappend missing $name
    continue
  }
  lassign $entry direction pins
  lassign [dict get $measured ports $name] now_direction now_pins
  if {$now_direction ne $direction} {
    lappend directions "$name $now_direction, recorded $direction"
  }
  if {$now_pins ne $pins} {
    lappend moved "$name [in_um $now_pins], recorded [in_um $pins]"
  }
}
dict for {name entry} [dict get $measured ports] {
  if {![dict exists $recorded ports $name]} {
    lappend extra "$name [lindex $entry 0]"
  }
}
differs ports "ports missing" $missing
differs ports "ports not in the record" $extra
differs ports "port directions changed" $directions
differs ports "port pins changed (um)" $moved
set order {}
set recorded_order [lmap name [dict get $recorded port_order] {
  if {![dict exists $measured ports $name]} continue
  set name
}]
set measured_order [lmap name [dict get $measured port_order] {
  if {![dict exists $recorded ports $name]} continue
  set name
}]
foreach now $measured_order was $recorded_order {
  if {$now ne $was} {
    lappend order "$now where the record has $was"
  }
}
differs ports "ports out of order" $order
dict set summary ports "[dict size [dict get $measured ports]] ports, their pins and order as recorded"

# Macros
compare_items macros macros [dict get $recorded macros] [dict get $measured macros]
dict set summary macros "[dict size [dict get $measured macros]] macros, places and orientations as recorded"

# Power grid
set power_summary {}
dict for {net entry} [dict get $recorded power] {
  if {![dict exists $measured power $net]} {
    differs power "supply nets missing" [list $net]
    continue
  }
  set now [dict get $measured power $net]
  compare_items power "$net shape counts by layer" [dict get $entry layers] [dict get $now layers] as_is
  if {[dict get $now sha256] ne [dict get $entry sha256]} {
    differs power "$net shape lists differ" [list "[dict get $now shapes] shapes, SHA-256 [dict get $now sha256], recorded [dict get $entry shapes] shapes, SHA-256 [dict get $entry sha256]"]
  }
  lappend power_summary "$net [dict get $now shapes] shapes"
}
dict set summary power "[join $power_summary {, }] as recorded"

# Mode constraints
compare_items constraints "constraint files" [dict get $recorded constraints] [dict get $measured constraints] as_is
dict set summary constraints "[join [dict keys [dict get $recorded constraints]] { and }] as recorded"

# Scan chains
compare_items chains "chains" [dict get $recorded chains] [dict get $measured chains] as_is
set clocks [dict create]
dict for {index chain} [dict get $measured chains] {
  dict incr clocks [lindex $chain 0]
}
set clock_summary {}
dict for {clock count} $clocks {
  lappend clock_summary "$count on $clock"
}
dict set summary chains "[dict size [dict get $measured chains]] chains ([join $clock_summary {, }]) as recorded"

# Verdicts
set groups {outline rows tracks ports macros power constraints chains}
set failed {}
foreach group $groups {
  if {[dict exists $problems $group]} {
    lappend failed $group
    foreach problem [dict get $problems $group] {
      puts "floorplan: FAIL $group: $problem"
    }
  } else {
    puts "floorplan: PASS $group: [dict get $summary $group]"
  }
}
if {[llength $failed] > 0} {
  set measured_note ""
  if {[info exists ::env(CHECK_WORK)]} {
    set measured_note ", measured record in $::env(CHECK_WORK)/floorplan_measured.txt"
  }
  puts "floorplan: FAIL: [join $failed {, }] differ from $::env(CHECK_FLOORPLAN)$measured_note"
  exit 1
}
puts "floorplan: PASS: outline, rows, tracks, ports, macros, power grid, constraints and scan chains as recorded"
