# Starting utilization, aspect ratio and the frozen outline of a database

set utilization_target 54.0
set utilization_band 1.0
set aspect_target 1.25
set aspect_band_percent 0.5
set outline_tolerance_um 0.001

proc fail {message} {
  puts "outline: FAIL: $message"
  exit 1
}

foreach name {CHECK_ODB CHECK_SYNTH CHECK_OUTLINE CHECK_WORK} {
  if {![info exists ::env($name)]} {
    fail "cannot run: $name is not set"
  }
}
foreach name {CHECK_ODB CHECK_SYNTH CHECK_OUTLINE} {
  if {![file exists $::env($name)]} {
    fail "cannot run: no file $::env($name)"
  }
}

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "outline: $::env(CHECK_ODB), synthesized netlist $::env(CHECK_SYNTH)"

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Synthesized cell area, each flip-flop counted as the scan flip-flop that replaces it
set file [open $::env(CHECK_SYNTH)]
set text [read $file]
close $file
set synth_area 0.0
set synth_cells 0
set flops 0
foreach {line master_name} [regexp -all -inline -line {^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s} $text] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "cannot run: no master $master_name in the database's libraries"
  }
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    incr flops
  }
  set synth_area [expr {$synth_area + [master_area $master]}]
  incr synth_cells
}
if {$synth_cells == 0} {
  fail "cannot run: no kit cell in $::env(CHECK_SYNTH)"
}

# Macros, cells and core of the database
set macro_area 0.0
set macros 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macros
  } elseif {![$master isFiller] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set placed_area [expr {$placed_area + [master_area $master]}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {([$die yMax] - [$die yMin]) / $dbu}]

set problems {}

# Starting utilization
set utilization [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
set low [expr {$utilization_target - $utilization_band}]
set high [expr {$utilization_target + $utilization_band}]
puts [format "outline: starting utilization %.2f%%: %d synthesized cells of %.1f um2 (%d flip-flops as scan flip-flops) and %d macros of %.1f um2 in a core of %.1f um2 (band %.1f%% to %.1f%%)" \
  $utilization $synth_cells $synth_area $flops $macros $macro_area $core_area $low $high]
puts [format "outline: utilization of the database now %.2f%% (cells, taps and macros; not judged here)" \
  [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]
if {$utilization < $low || $utilization > $high} {
  lappend problems [format "starting utilization %.2f%% outside %.1f%% to %.1f%%" $utilization $low $high]
}

# Aspect ratio
set aspect [expr {$height / $width}]
puts [format "outline: die %.3f x %.3f um, height %.4f times the width (%.2f within %.1f%%)" \
  $width $height $aspect $aspect_target $aspect_band_percent]
if {abs($aspect / $aspect_target - 1.0) > $aspect_band_percent / 100.0} {
  lappend problems [format "height %.4f times the width, not %.2f within %.1f%%" $aspect $aspect_target $aspect_band_percent]
}

# Frozen outline
file mkdir $::env(CHECK_WORK)
set measured $::env(CHECK_WORK)/outline_measured.txt
set file [open $measured w]
puts $file "# Die outline in um, measured on $::env(CHECK_ODB)"
puts $file [format "width %.3f" $width]
puts $file [format "height %.3f" $height]
close $file

set frozen [dict create]
set file [open $::env(CHECK_OUTLINE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(width|height)\s+(\S+)\s*$} $line -> key value]} {
    dict set frozen $key $value
  }
}
close $file
if {![dict exists $frozen width] || ![dict exists $frozen height]} {
  fail "cannot run: $::env(CHECK_OUTLINE) gives no width and height"
}
set frozen_width [dict get $frozen width]
set frozen_height [dict get $frozen height]
if {$frozen_width eq "open" && $frozen_height eq "open"} {
  set outline_note "outline not frozen yet, measured outline in $measured"
  puts "outline: $outline_note"
} elseif {![string is double -strict $frozen_width] || ![string is double -strict $frozen_height]} {
  fail "cannot run: $::env(CHECK_OUTLINE) gives width $frozen_width and height $frozen_height"
} else {
  set outline_note [format "frozen outline %.3f x %.3f um" $frozen_width $frozen_height]
  puts "outline: $outline_note from $::env(CHECK_OUTLINE)"
  if {abs($width - $frozen_width) > $outline_tolerance_um || abs($height - $frozen_height) > $outline_tolerance_um} {
    lappend problems [format "die %.3f x %.3f um differs from the frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
  }
}

if {[llength $problems] > 0} {
  fail [join $problems "; "]
}
puts [format "outline: PASS: starting utilization %.2f%%, height %.4f times the width, %s" $utilization $aspect $outline_note]
