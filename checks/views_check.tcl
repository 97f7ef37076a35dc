# Port timing of the hand-off views against the final block at one corner, and the LEF's outline and pins
# The block side writes the final database's port figures; the top side reads the views as a top would and compares.

# Largest difference between the model and the block, derived in the integration notes
set tolerance_ps 8.0
# The project, for the periods of the speed grade
set project_root [file dirname [file dirname [file normalize [info script]]]]
set outline_tolerance_um 0.001

# Port groups and their budgets from the mean clock arrival, as in the functional constraints
set groups {
  ingress_inputs  core_clk 400  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
  ingress_outputs core_clk 400  {s_axis_tready}
  egress_inputs   core_clk 500  {m_axis_tready}
  egress_outputs  core_clk 500  {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  control_inputs  cfg_clk  1000 {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                 s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}
  control_outputs cfg_clk  1000 {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                                 s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}
  scan_inputs     core_clk 500  {scan_in[*]}
  scan_outputs    core_clk 500  {scan_out[*]}
}
# Ports outside the budgets: the clocks, the resets under their own bound, and scan_en, held at 0 in this mode
set unbudgeted {core_clk cfg_clk core_rst_n cfg_rst_n scan_en}

proc fail {message} {
  puts "views_check: $::env(CHECK_CORNER): FAIL: $message"
  exit 1
}

foreach name {CHECK_SIDE CHECK_CORNER CHECK_FIGURES PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "views_check: FAIL: cannot run: $name is not set"
    exit 1
  }
}
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
if {$side ni {block top} || $corner ni {SS FF}} {
  fail "cannot run: unknown side $side or corner $corner"
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Port names against SDC patterns, in which brackets are bus indices
proc port_match {pattern name} {
  string match [string map {[ \\[ ] \\]} $pattern] $name
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "cannot run: no file $path"
  }
}

# Worst figures of one port, in ps from the clock's edge at the block's pin
# An input gives the latest arrival that meets setup and the earliest that meets hold, an output its latest and
# earliest arrival. Slacks come with them.
proc port_figures {port} {
  set pin [sta::get_port_pin $port]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                    slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return {}
    }
    dict set values $property $value
  }
  dict with values {
    set setup_slack [expr {min($slack_max_rise, $slack_max_fall)}]
    set hold_slack [expr {min($slack_min_rise, $slack_min_fall)}]
    if {[get_property $port direction] eq "input"} {
      set setup [expr {min($arrival_max_rise + $slack_max_rise, $arrival_max_fall + $slack_max_fall)}]
      set hold [expr {max($arrival_min_rise - $slack_min_rise, $arrival_min_fall - $slack_min_fall)}]
    } else {
      set setup [expr {max($arrival_max_rise, $arrival_max_fall)}]
      set hold [expr {min($arrival_min_rise, $arrival_min_fall)}]
    }
  }
  return [list $setup $hold $setup_slack $hold_slack]
}

# Whether the block reads an input port beyond buffers and inverters, from its database
proc block_reads {name} {
  set pending [list [[[ord::get_db_block] findBTerm $name] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return 1
      }
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return 0
}

# Whether the model has a check against a clock on an input pin of the block
proc model_checks {name} {
  foreach clock {core_clk cfg_clk} {
    if {[llength [get_timing_edges -from [get_pins block/$clock] -to [get_pins block/$name]]] > 0} {
      return 1
    }
  }
  return 0
}

# Figures of every port of each group, in group order
proc all_figures {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set figures {}
  foreach {group clock budget patterns} $::groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      fail "no port of $group ($patterns)"
    }
    foreach port $ports {
      set name [get_full_name $port]
      # A constant output or an unread input has no timing, on either side
      set values {}
      if {[get_property $port direction] ne "input"
          || ($::side eq "block" && [block_reads $name]) || ($::side eq "top" && [model_checks $name])} {
        set values [port_figures $port]
      }
      if {[llength $values] == 0} {
        set values {none none none none}
      }
      lappend figures $group $name {*}$values
    }
  }
  return $figures
}

# Port timing of each group: worst setup and hold figures and slacks
proc report_groups {label figures means} {
  foreach {group clock budget patterns} $::groups {
    set mean [dict get $means $clock]
    set setup_worst {}
    set hold_worst {}
    set setup_slack 1e30
    set hold_slack 1e30
    set count 0
    set untimed 0
    foreach {name_group name setup hold port_setup_slack port_hold_slack} $figures {
      if {$name_group ne $group} {
        continue
      }
      set direction [get_property [get_ports $name] direction]
      if {$setup eq "none"} {
        incr untimed
        continue
      }
      incr count
      if {$direction eq "input"} {
        if {$setup_worst eq "" || $setup < $setup_worst} { set setup_worst $setup }
        if {$hold_worst eq "" || $hold > $hold_worst} { set hold_worst $hold }
      } else {
        if {$setup_worst eq "" || $setup > $setup_worst} { set setup_worst $setup }
        if {$hold_worst eq "" || $hold < $hold_worst} { set hold_worst $hold }
      }
      set setup_slack [expr {min($setup_slack, $port_setup_slack)}]
      set hold_slack [expr {min($hold_slack, $port_hold_slack)}]
    }
    if {$count == 0} {
      fail "no port of $group is timed on the $::side side"
    }
    set kind [expr {$direction eq "input" ? "required" : "arrival"}]
    puts [format "views_check: %s: %s %s: %s %d ports, %d untimed, budget %d ps on %s (mean arrival %.1f ps); setup: %s %.1f ps, slack %.1f ps; hold: %s %.1f ps, slack %.1f ps" \
      $::corner $label $group $direction $count $untimed $budget $clock $mean $kind [expr {$setup_worst - $mean}] \
      $setup_slack $kind [expr {$hold_worst - $mean}] $hold_slack]
  }
}

# Libraries of the corner, for the block and for the port drivers of the top
set corner_libs {}
foreach flavour {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend corner_libs $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
  }
}
set driver_lib $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz

# Block side: the final database, its parasitics and the functional constraints
if {$side eq "block"} {
  foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($name)]} {
      fail "cannot run: $name is not set"
    }
    require_file $::env($name)
  }
  foreach lib [concat $corner_libs [list $driver_lib $lib_dir/fakeram_256x128.lib]] {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  set clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  puts "views_check: $corner: block $::env(CHECK_ODB) with $::env(CHECK_SPEF) and $::env(CHECK_SDC)"

  set means [dict create]
  foreach clock {core_clk cfg_clk} {
    dict set means $clock [mean_clock_arrival $clock]
  }
  set figures [all_figures]
  report_groups block $figures $means

  # Whether the worst setup and hold path of each group passes an SRAM, whose model is typical only
  set srams {}
  foreach {group clock budget patterns} $groups {
    foreach kind {setup hold} side {max min} {
      set worst_name ""
      foreach {name_group name setup hold setup_slack hold_slack} $figures {
        set slack [expr {$kind eq "setup" ? $setup_slack : $hold_slack}]
        if {$name_group eq $group && $slack ne "none" && ($worst_name eq "" || $slack < $worst_slack)} {
          set worst_name $name
          set worst_slack $slack
        }
      }
      set direction [expr {[get_property [get_ports $worst_name] direction] eq "input" ? "-from" : "-to"}]
      sta::redirect_string_begin
      report_checks $direction [get_ports $worst_name] -path_delay $side
      set path [sta::redirect_string_end]
      if {![regexp {Startpoint} $path]} {
        fail "no $kind path of $worst_name to report"
      }
      lappend srams $group $kind $worst_name [expr {[regexp {fakeram_256x128} $path] ? "sram" : "cells"}]
    }
  }

  set file [open $::env(CHECK_FIGURES) w]
  puts $file "# Port figures of the final block at $corner in ps: group port setup hold setup_slack hold_slack"
  dict for {clock mean} $means {
    puts $file [format "mean %s %.3f" $clock $mean]
  }
  foreach {group clock budget patterns} $groups {
    puts $file "group $group $clock $budget"
  }
  foreach {group kind name through} $srams {
    puts $file "worst $group $kind $name $through"
  }
  foreach {group name setup hold setup_slack hold_slack} $figures {
    if {$setup eq "none"} {
      puts $file "port $group $name none"
    } else {
      puts $file [format "port %s %s %.3f %.3f %.3f %.3f" $group $name $setup $hold $setup_slack $hold_slack]
    }
  }
  close $file
  puts "views_check: $corner: block figures of [expr {[llength $figures] / 6}] ports in $::env(CHECK_FIGURES)"
  exit
}

# Top side: the block's figures
set means [dict create]
set block_figures [dict create]
require_file $::env(CHECK_FIGURES)
set file [open $::env(CHECK_FIGURES)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  } elseif {[regexp {^mean (\S+) (-?[0-9.]+)$} $line -> clock value]} {
    dict set means $clock $value
  } elseif {[regexp {^port (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> group name setup hold \
              setup_slack hold_slack]} {
    dict set block_figures $name [list $group $setup $hold $setup_slack $hold_slack]
  } elseif {[regexp {^(group|worst) } $line]} {
    continue
  } elseif {[regexp {^port (\S+) (\S+) none$} $line -> group name]} {
    dict set block_figures $name [list $group none none none none]
  } else {
    fail "unparsed line $number of $::env(CHECK_FIGURES): $line"
  }
}
close $file
foreach clock {core_clk cfg_clk} {
  if {![dict exists $means $clock]} {
    fail "no mean arrival of $clock in $::env(CHECK_FIGURES)"
  }
}

# The views, as the top reads them
foreach name {CHECK_VIEWS CHECK_OUTLINE CHECK_PINS CHECK_WORK} {
  if {![info exists ::env($name)]} {
    fail "cannot run: $name is not set"
  }
}
set views $::env(CHECK_VIEWS)
set tech_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach path [list $tech_lef $views/mts.lef $views/mts_$corner.lib $views/mts_${corner}_min.lib $driver_lib \
                $::env(CHECK_OUTLINE) $::env(CHECK_PINS)] {
  require_file $path
}
read_lef $tech_lef
read_lef $views/mts.lef
read_liberty -max $views/mts_$corner.lib
read_liberty -min $views/mts_${corner}_min.lib
read_liberty $driver_lib
set master [[ord::get_db] findMaster mts]
if {$master eq "NULL"} {
  fail "no macro mts in $views/mts.lef"
}
puts "views_check: $corner: top of one mts from $views/mts.lef, mts_$corner.lib and mts_${corner}_min.lib"

# One-instance top, its ports named and ordered as the block's
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
file mkdir $::env(CHECK_WORK)
set netlist $::env(CHECK_WORK)/top_$corner.v
set file [open $netlist w]
puts $file "module top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  if {[llength $indices] > 0} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  } else {
    set range ""
  }
  puts $file "  [dict get $directions $base] $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
  lappend connections ".$base\($base\)"
}
puts $file "  mts block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design top

# Clocks, drivers, loads and budgets of the integration notes
# The budgets count from the mean clock arrival inside the block, which the top's tree is balanced to; the top's
# port clocks stand for that tree, so the mean arrival is added to every external delay.
source [file join $project_root constraints periods.tcl]
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2.0}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
# The model is written without the block's derates, so the top's own derates apply to its arcs.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
foreach {group clock budget patterns} $groups {
  set mean [dict get $means $clock]
  set ports [get_ports $patterns]
  if {[string match *_inputs $group]} {
    set_input_delay -clock $clock -max [expr {$mean + $budget}] $ports
    set_input_delay -clock $clock -min $mean $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $mean}] $ports
    set_output_delay -clock $clock -min [expr {-$mean}] $ports
  }
}

set problems {}

# Model against block, port by port
set figures [all_figures]
report_groups model $figures $means
set worst [dict create]
set over [dict create]
foreach {group name setup hold setup_slack hold_slack} $figures {
  if {![dict exists $block_figures $name]} {
    fail "no block figures for $name in $::env(CHECK_FIGURES)"
  }
  lassign [dict get $block_figures $name] block_group block_setup block_hold
  dict unset block_figures $name
  if {$setup eq "none" || $block_setup eq "none"} {
    if {$setup ne $block_setup} {
      lappend problems "$name is timed only on the [expr {$setup eq {none} ? {block} : {model}}] side"
    }
    continue
  }
  foreach kind {setup hold} model_value [list $setup $hold] block_value [list $block_setup $block_hold] {
    set difference [expr {$model_value - $block_value}]
    if {abs($difference) > $tolerance_ps} {
      dict incr over $group,$kind
    }
    if {![dict exists $worst $group,$kind] || abs($difference) > abs([lindex [dict get $worst $group,$kind] 0])} {
      dict set worst $group,$kind [list $difference $name $model_value $block_value]
    }
  }
}
if {[dict size $block_figures] > 0} {
  fail "the model has no timing for [dict size $block_figures] ports of the block: [lrange [dict keys $block_figures] 0 4]"
}
foreach {group clock budget patterns} $groups {
  foreach kind {setup hold} {
    lassign [dict get $worst $group,$kind] difference name model_value block_value
    set count [expr {[dict exists $over $group,$kind] ? [dict get $over $group,$kind] : 0}]
    set line [format "%s %s: model %+.1f ps from the block at %s (%.1f against %.1f ps), %d ports over %.0f ps" $group \
      $kind $difference $name $model_value $block_value $count $tolerance_ps]
    puts "views_check: $corner: $line"
    if {abs($difference) > $tolerance_ps} {
      lappend problems $line
    }
  }
}

# Every signal pin in a group or outside the budgets
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set found [expr {[$mterm getSigType] in {POWER GROUND} || $name in $unbudgeted}]
  foreach {group clock budget patterns} $groups {
    foreach pattern $patterns {
      if {[port_match $pattern $name]} {
        set found 1
      }
    }
  }
  if {!$found} {
    lappend problems "pin $name of the LEF is in no port group"
  }
}

# Outline of the LEF against the frozen one
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
set frozen [dict create]
set file [open $::env(CHECK_OUTLINE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(width|height)\s+([0-9.]+)\s*$} $line -> key value]} {
    dict set frozen $key $value
  }
}
close $file
if {![dict exists $frozen width] || ![dict exists $frozen height]} {
  fail "cannot run: no frozen width and height in $::env(CHECK_OUTLINE)"
}
set line [format "LEF outline %.3f x %.3f um, frozen %.3f x %.3f um" $width $height [dict get $frozen width] \
  [dict get $frozen height]]
puts "views_check: $corner: $line"
if {abs($width - [dict get $frozen width]) > $outline_tolerance_um
    || abs($height - [dict get $frozen height]) > $outline_tolerance_um} {
  lappend problems $line
}

# Pin places against the released record
set file [open $::env(CHECK_PINS)]
set recorded [dict create]
while {[gets $file line] >= 0} {
  if {![string match "#*" $line]} {
    lassign $line name layer x1 y1 x2 y2
    dict lappend recorded $name [list $layer $x1 $y1 $x2 $y2]
  }
}
close $file
if {[dict size $recorded] == 0} {
  fail "cannot run: no pin places in $::env(CHECK_PINS)"
}
set misplaced 0
set checked 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {![dict exists $recorded $name]} {
    lappend problems "pin $name is not in $::env(CHECK_PINS)"
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength $shapes] == 0} {
    lappend problems "pin $name has no shape"
    continue
  }
  foreach shape $shapes {
    set found 0
    foreach place [dict get $recorded $name] {
      if {[lindex $place 0] eq [lindex $shape 0] && [tcl::mathfunc::max {*}[lmap a [lrange $place 1 4] b [lrange $shape 1 4] \
          {expr {abs($a - $b)}}]] < 0.0005} {
        set found 1
      }
    }
    if {!$found} {
      incr misplaced
      if {$misplaced <= 5} {
        lappend problems [format "pin %s at (%.4f, %.4f) on %s, not at its released place %s" $name [lindex $shape 1] \
          [lindex $shape 2] [lindex $shape 0] [dict get $recorded $name]]
      }
    }
  }
  incr checked
}
if {$checked != [dict size $recorded]} {
  lappend problems "$checked pins in the LEF, [dict size $recorded] in $::env(CHECK_PINS)"
}
puts "views_check: $corner: $checked pins checked against their released places in $::env(CHECK_PINS), $misplaced misplaced"

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "views_check: $corner: $problem"
  }
  fail "problems with the views: [llength $problems]"
}
puts "views_check: $corner: PASS: port timing of the model within $tolerance_ps ps of the block, outline and pins as frozen"
