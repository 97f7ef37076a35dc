# Hand-off views of the final block for one corner: Liberty timing model, and at the slow corner also the abstract
# LEF, the netlist without physical cells, the functional constraints as read (clock references resolved) and the
# parasitics
# Each corner is written in a session of its own, with only that corner's libraries loaded, since with several
# corners loaded the fast view takes the slow corner's delays and hides hold misses at the top.

foreach name {VIEW_CORNER VIEW_LIBS VIEW_DIR VIEW_SDC} {
  if {![info exists ::env($name)]} {
    error "views: $name is not set"
  }
}
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(VIEW_DIR)
if {$corner eq "SS"} {
  write_sdc $::env(VIEW_DIR)/mts.sdc
}
# The timing model is read with the top's own drivers, so the SDC's port driver is taken off; left on, it is counted
# into every arc of the model.
set_drive 0 [all_inputs]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name mts_$corner -cell_name mts $::env(VIEW_DIR)/mts_$corner.lib
puts "views: $::env(VIEW_DIR)/mts_$corner.lib"

if {$corner eq "SS"} {
  set block [ord::get_db_block]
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
  puts "views: $::env(VIEW_DIR)/mts.lef, mts.v, mts.sdc, mts.spef"
}
