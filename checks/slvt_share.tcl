# SLVT share of the standard cells in a database

set limit_percent 28.0

if {![info exists ::env(CHECK_ODB)]} {
  puts "slvt_share: FAIL: cannot run: CHECK_ODB is not set"
  exit 1
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "slvt_share: FAIL: cannot run: no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
puts "slvt_share: $::env(CHECK_ODB)"

# Cells: every placed standard cell but taps, fill and decap; macros are no cells
set cells 0
set slvt 0
set unknown {}
set cell_area 0.0
set slvt_area 0.0
array set left_out {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr left_out(macros)
    continue
  }
  if {[regexp {^TAPCELL} $name]} {
    incr left_out(taps)
    continue
  }
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
    incr {left_out(fill and decap)}
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_SL$} $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  } elseif {![regexp {_ASAP7_75t_(L|R)$} $name]} {
    lappend unknown $name
  }
}

set left {}
foreach kind [lsort [array names left_out]] {
  lappend left "$left_out($kind) $kind"
}
puts "slvt_share: cells counted $cells, left out: [join $left {, }]"
if {$cells == 0} {
  puts "slvt_share: FAIL: cannot run: no standard cells"
  exit 1
}
if {[llength $unknown] > 0} {
  puts "slvt_share: FAIL: cannot run: cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set area_share [expr {100.0 * $slvt_area / $cell_area}]
set figures [format "%d of %d cells are SLVT (%.2f%%; %.2f%% of the cell area)" $slvt $cells $share $area_share]
if {$share > $limit_percent} {
  puts "slvt_share: FAIL: $figures, over the specification's $limit_percent%"
  exit 1
}
puts "slvt_share: PASS: $figures, within the specification's $limit_percent%"
