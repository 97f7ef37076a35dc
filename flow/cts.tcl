# Clock trees, SRAM clock pins on the register tree, cfg_clk balanced to core_clk

set input 3_place.odb
source $::env(FLOW_DIR)/load.tcl

# Clock wires at the M5 resistance
# The platform estimates clock wires at 51 ohm/um, between M1 and M2, while the trunks route on M4 to M7 (19 to 20).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins off the net
# The tree builder puts macros on a tree of their own, which clocks them well before the registers around them and
# costs hold buffers at every macro input. The pins are hung on the register tree once it is built.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ram_clock_pins $iterm
    $iterm disconnect
  }
}

# Trees
# SLVT buffers take about 60 ps off the insertion of LVT ones. The clock gates were split by tile at placement, so each
# gated net holds at most 64 flip-flops within 35 um and gets one or two levels, and the clusters of up to 40
# flip-flops within 50 um serve the ungated registers.
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 50 -repair_clock_nets -apply_ndr none

# Clock gates of core_clk
set core_nets [tree_nets core_clk 0]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] in $core_nets} {
    lappend gates $inst
  }
}
puts "cts: [llength $gates] clock gates on core_clk"

# SRAM clock pins on leaf buffers of their own
# The ungated registers are few and far from tile A, and their leaves 90 to 100 um from its clock pins put the macros
# 160 ps after their registers. Each macro gets a buffer beside its clock pin instead, fed from the clock net of the
# nearest clock gate. That buffer stands in for the gate, so the macro is clocked with the gated registers that feed
# it, a gate's delay and one buffer level ahead of them, which adds hold margin at the 50 ps SRAM inputs.
foreach iterm $ram_clock_pins {
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $gate
      set best $distance
    }
  }
  set ram [[$iterm getInst] getName]
  set feed [[$nearest findITerm CLK] getNet]
  $iterm connect $feed
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins $ram/clk] \
    -location [list [expr {double($pin_x) / $dbu - 4.0}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name ${ram}_clock_buffer -net_name ${ram}_clock
  puts [format "cts: %s/clk on a buffer of its own, fed from %s of %s, %.1f um away" $ram [$feed getName] \
    [$nearest getName] [expr {double($best) / $dbu}]]
}

# Propagated clocks and the port budgets against them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# cfg_clk delayed to the core_clk insertion
# cfg_clk is core_clk divided at the top with rising edges aligned at the ports, and the paths between the two are
# timed, so its small tree gets a chain of buffers at its root, added in steps from below until the means meet.
proc delay_cfg_clock {first count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [[$block findBTerm cfg_clk] getBBox]
  for {set index $first} {$index < $first + $count} {incr index} {
    set name cfg_clk_delay_$index
    insert_buffer -net [[[$block findBTerm cfg_clk] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name $name \
      -location [list [expr {double([$port xMin]) / $dbu}] [expr {double([$port yMax]) / $dbu + 3.0}]]
  }
  estimate_parasitics -placement
}
set core_mean [mean_clock_arrival core_clk slow]
set cfg_before [mean_clock_arrival cfg_clk slow]

# The first buffer also unloads the port's driver, so the step is taken from the second.
delay_cfg_clock 0 1
set cfg_first [mean_clock_arrival cfg_clk slow]
delay_cfg_clock 1 1
set cfg_mean [mean_clock_arrival cfg_clk slow]
set step [expr {$cfg_mean - $cfg_first}]
set delay_buffers 2
while {$core_mean - $cfg_mean > $step / 2 && $delay_buffers < 40} {
  set count [expr {max(1, int(($core_mean - $cfg_mean) / $step))}]
  delay_cfg_clock $delay_buffers $count
  incr delay_buffers $count
  set cfg_mean [mean_clock_arrival cfg_clk slow]
}
puts [format "cts: mean arrival at slow, core_clk %.1f ps, cfg_clk %.1f ps before and %.1f ps after %d delay buffers" \
  $core_mean $cfg_before $cfg_mean $delay_buffers]

# Long leaves
# Before the clock gates were split by tile, leaves of gates whose flip-flops spread over 100 um or more reached pins
# up to 165 ps of slew at SS in this estimate, and 64 ps at typical on the routed block against the 60 ps limit. With
# the split, no pin is over 45 ps here. A leaf with a slower pin would get a buffer at the centroid of its slow pins,
# and the 15 ps below the limit covers the difference between this estimate and the routed block.
set clock_slew_max_ss 45.0
proc slow_clock_pins {limit} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $limit} {
      dict lappend found [[$iterm getNet] getName] $iterm
    }
  }
  return $found
}
set leaf_buffers 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set slow_pins [slow_clock_pins $clock_slew_max_ss]
  if {[dict size $slow_pins] == 0} {
    break
  }
  dict for {net_name iterms} $slow_pins {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $iterms]
    set name leaf_buffer_$leaf_buffers
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pins -buffer_name $name -net_name ${name}_clk \
      -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
    incr leaf_buffers
  }
}
estimate_parasitics -placement
set left [slow_clock_pins $clock_slew_max_ss]
set left_count 0
dict for {net_name iterms} $left {
  incr left_count [llength $iterms]
}
puts [format "cts: %d leaf buffers for clock pins over %.0f ps at slow, %d such pins left" $leaf_buffers \
  $clock_slew_max_ss $left_count]

# Legal and supplied
detailed_placement
check_placement
global_connect
check_supplies

write_db $::env(RESULTS_DIR)/4_1_cts.odb
