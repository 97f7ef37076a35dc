# Hand-off views of the final block, one session for each corner and each written SDC
# VIEW_KIND model writes the Liberty timing model of one corner, and at the slow corner also the abstract LEF, the
# netlist without physical cells and the parasitics. VIEW_KIND constraints writes one mode's SDC as read on the final
# block, with the clock references of the port budgets resolved.
# Each corner is written in a session of its own, with only that corner's libraries loaded, since with several
# corners loaded the fast view takes the slow corner's delays and hides hold misses at the top.

foreach name {VIEW_KIND VIEW_CORNER VIEW_LIBS VIEW_DIR VIEW_SDC LOG_DIR} {
  if {![info exists ::env($name)]} {
    error "views: $name is not set"
  }
}
set kind $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
if {$kind ni {model constraints}} {
  error "views: unknown VIEW_KIND $kind"
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set clock_tree_built 1
file mkdir $::env(VIEW_DIR)

# Constraints of one mode
if {$kind eq "constraints"} {
  foreach name {VIEW_MODE} {
    if {![info exists ::env($name)]} {
      error "views: $name is not set"
    }
  }
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEW_DIR)/mts_$::env(VIEW_MODE).sdc
  puts "views: $::env(VIEW_DIR)/mts_$::env(VIEW_MODE).sdc from $::env(VIEW_SDC) at $corner"
  exit
}

# Model constraints without the port driver
# write_timing_model counts the driving cell of the clock port into every arc, and set_drive 0 leaves the driving
# cell in place. The model is therefore written from a copy of the SDC without set_driving_cell, and the top's own
# drivers count once.
set file [open $::env(VIEW_SDC)]
set lines [split [read $file] "\n"]
close $file
set kept {}
set removed 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[regexp {\\\s*$} $line]} {
      error "views: set_driving_cell continues on the next line in $::env(VIEW_SDC)"
    }
    incr removed
    puts "views: left out of the model's constraints: $line"
    continue
  }
  lappend kept $line
}
set model_sdc $::env(LOG_DIR)/views_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "views: model constraints $model_sdc, $removed set_driving_cell lines left out"

read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name mts_$corner -cell_name mts $::env(VIEW_DIR)/mts_$corner.lib
puts "views: $::env(VIEW_DIR)/mts_$corner.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mts.lef
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$cell getName]]} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_DIR)/mts.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(VIEW_DIR)/mts.spef
  puts "views: $::env(VIEW_DIR)/mts.lef, mts.v, mts.spef"
}
