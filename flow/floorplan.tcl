# Die, rows, pins, SRAM macros and taps

set input 1_synth.odb
source $::env(FLOW_DIR)/load.tcl

# Synthesized area
# Each flip-flop counts as the scan flip-flop that the scan swap puts in its place.
set cell_area 0.0
set scan_allowance 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
    set scan_allowance [expr {$scan_allowance + $scan_area - $area}]
    incr flops
  }
}

# Die from the target utilization and aspect ratio
# The core sits 2.16 um inside the die on every side, which keeps the edge rails off the die boundary and leaves room
# for the pins. That margin and the die height are whole numbers of eight rows, so that rows and the SRAMs' M4 pins
# fall on the tracks. The die width is a whole number of 0.432 um, the common pitch of the sites, M3 and M5.
set utilization 0.54
set aspect 1.25
set margin 2.16
set height_step 2.16
set width_step 0.432
set core_area [expr {($cell_area + $scan_allowance + $macro_area) / $utilization}]
set die_width [expr {(4.5 * $margin + sqrt(20.25 * $margin ** 2 - 5 * (4 * $margin ** 2 - $core_area))) / 2.5}]
set die_height [expr {round($die_width * $aspect / $height_step) * $height_step}]
set die_width [expr {round($die_height / $aspect / $width_step) * $width_step}]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
lassign $core core_left core_bottom core_right core_top
puts [format "floorplan: cells %.1f um2, scan allowance %.1f um2 (%d flip-flops), macros %.1f um2" \
  $cell_area $scan_allowance $flops $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  [expr {($cell_area + $scan_allowance + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# SRAM banks by instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {^bank_([ab])([0-3])[./]ram$} [$inst getName] -> tile column]} {
    error "floorplan: SRAM [$inst getName] is not a bank of tile a or b"
  }
  dict set banks $tile$column $inst
}
if {[dict size $banks] != 8} {
  error "floorplan: found [dict size $banks] SRAM banks, expected 8"
}

# Columns of SRAMs
# Every macro has its pins on its west edge and a channel to its west for its bank logic, lane and FIFO.
# The east column is one and a half channels wide for the compare lanes and the egress registers.
set ram_master [[dict get $banks a0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set channel [expr {($core_right - $core_left - 4 * $ram_width) / 5.5}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_left + floor(($channel * ($column + 1) + $ram_width * $column) / $width_step) * $width_step}]
  lappend columns $x
  place_macro -macro_name [[dict get $banks a$column] getName] -location [list $x [expr {$core_top - $ram_height}]] \
    -orientation R0
  place_macro -macro_name [[dict get $banks b$column] getName] -location [list $x $core_bottom] -orientation R0
}

# Macros inside the core and apart
set core_box [$block getCoreArea]
foreach {name inst} $banks {
  set box [$inst getBBox]
  puts [format "floorplan: bank %s %s at %.3f %.3f %s %s" $name [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] ||
      [$box yMax] > [$core_box yMax]} {
    error "floorplan: [$inst getName] is outside the core"
  }
  foreach {other other_inst} $banks {
    set other_box [$other_inst getBBox]
    if {$other ne $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other_inst getName]"
    }
  }
}

# Taps and rows around the macros
# Taps in each row every 50 um, staggered by 25 um between rows, so no cell is more than 25 um from one.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Pins as released
# Release 1.2 keeps release 1.1's pin places and order, so the pins are placed from its record.
source $::env(FLOW_DIR)/pin_places.tcl
place_recorded_pins $block $::env(FLOW_DIR)/pin_places.txt

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
