# Hand-off views of the final block, one session for each corner and each written SDC
# VIEW_KIND model writes the Liberty timing models of one corner, and at the slow corner also the abstract LEF, the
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

set model $::env(LOG_DIR)/views_model_$corner.lib
write_timing_model -library_name mts_$corner -cell_name mts $model

# Port times with the block's derates and without them, for each port, edge and delay: the latest and earliest
# arrival at which an input still meets setup and hold, and the latest and earliest arrival of an output
proc port_times {} {
  report_worst_slack -max -digits 1
  set times [dict create]
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
      foreach side {max min} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack [get_property $pin slack_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6
            || ($input && (![string is double -strict $slack] || abs($slack) > 1e6))} {
          continue
        }
        if {!$input} {
          set time $arrival
        } elseif {$side eq "max"} {
          set time [expr {$arrival + $slack}]
        } else {
          set time [expr {$arrival - $slack}]
        }
        dict set times [get_full_name $port] $side $edge $time
      }
    }
  }
  return $times
}

# The block's variation and the earliest outputs in the model
# write_timing_model leaves out the derates. The top's own derates reach the model's clock-to-output arcs but not its
# setup and hold values, which therefore take the difference between the block's derated and plain times. The model
# has one clock-to-output table, from the latest path; a second library for the earliest delays (mts_CORNER_min.lib)
# moves each table by the plain difference between the earliest and latest arrival.
set derated [port_times]
unset_timing_derate
set plain [port_times]
proc offset {name side edge} {
  global derated plain
  if {![dict exists $derated $name $side $edge] || ![dict exists $plain $name $side $edge]} {
    error "views: no $side time of $name on a $edge edge"
  }
  return [expr {[dict get $derated $name $side $edge] - [dict get $plain $name $side $edge]}]
}

set file [open $model]
set lines [split [read $file] "\n"]
close $file
set max_lines {}
set min_lines {}
set pin ""
set type ""
set table ""
set patched 0
foreach line $lines {
  set min_line $line
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line \
               -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail] && $type ne ""
            && $table ni {rise_transition fall_transition}} {
    set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
    switch $type {
      setup_rising {
        set shift [expr {-[offset $pin max $edge]}]
        set min_shift $shift
      }
      hold_rising {
        set shift [offset $pin min $edge]
        set min_shift $shift
      }
      rising_edge {
        if {![dict exists $plain $pin min $edge] || ![dict exists $plain $pin max $edge]} {
          error "views: no plain arrival of $pin on a $edge edge"
        }
        set shift 0.0
        set min_shift [expr {[dict get $plain $pin min $edge] - [dict get $plain $pin max $edge]}]
      }
      min_clock_tree_path - max_clock_tree_path {
        set shift 0.0
        set min_shift 0.0
      }
      default {
        error "views: no rule for the timing type $type of $pin"
      }
    }
    set line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]$tail"
    set min_line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {$value + $min_shift}]}] ,]$tail"
    incr patched
  }
  lappend max_lines $line
  lappend min_lines $min_line
}
set min_lines [lreplace $min_lines 0 0 [string map [list mts_$corner mts_${corner}_min] [lindex $min_lines 0]]]
foreach {path text} [list $::env(VIEW_DIR)/mts_$corner.lib $max_lines $::env(VIEW_DIR)/mts_${corner}_min.lib $min_lines] {
  set file [open $path w]
  puts -nonewline $file [join $text "\n"]
  close $file
}
puts "views: $::env(VIEW_DIR)/mts_$corner.lib and mts_${corner}_min.lib, $patched tables moved by the block's own times"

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
