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

# Spare flip-flops' clock pins off the net
# A spare flip-flop (flow/spares.tcl) waits on its domain's port net and is hung on the tree above the gates once it
# is built, so that the builder never balances a leaf on its early arrival.
set spare_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_dff$} [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    set bterms [expr {[$iterm getNet] eq "NULL" ? {} : [[$iterm getNet] getBTerms]}]
    if {[llength $bterms] != 1 || [[lindex $bterms 0] getName] ni {core_clk cfg_clk}} {
      error "cts: [$inst getName]/CLK is not on a clock port's net"
    }
    lappend spare_clock_pins [list $iterm [[lindex $bterms 0] getName]]
    $iterm disconnect
  }
}

# Trees above the gates
# The gated nets and their leaves were built at placement, so the builder is given the port nets alone. Its sinks are
# then the gates' clock pins and the ungated registers, which it clusters into leaves of up to 40 within 50 um.
set root_nets [lmap port {core_clk cfg_clk} {[[$block findBTerm $port] getNet] getName}]
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 50 -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load -clk_nets $root_nets

# Clock gates of core_clk
set core_nets [tree_nets core_clk 0]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] in $core_nets} {
    lappend gates $inst
  }
}
puts "cts: [llength $gates] clock gates on core_clk"

# Builder's leaves from the smallest buffer
# The builder takes BUFx16f for each of its buffers, also for the leaves that drive one to four clock pins of gates,
# which are most of its leaves in the east column above the egress gates. In release 1.3's whole run such a leaf took
# about 17 uW at TT in sign-off's instance power, a shared BUFx4 balance buffer under up to 8 gates about 5 uW, and
# the builder's 90 leaves on core_clk 1.7 mW of the 6.34 mW of clock power. Each leaf starts as a BUFx4 here, and the
# sizing below makes it larger until its clock pins meet the slew. At the tree this took the clock power above the
# gates from 4.26 to 3.30 mW at TT (flow's activity) and the hold buffers from 2,164 to 1,882, though the later leaves
# raised the balance target by 4.5 ps and the balance buffers from 430 to 559.
set downsized 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    incr downsized
  }
}
puts "cts: $downsized leaf buffers of the builder start as BUFx4"

# Leaf drivers sized
# A leaf driver whose clock pins are slower than 45 ps at the slow corner is swapped for the next larger buffer or
# gate. The 15 ps below the limit covers the difference between this estimate and the routed block. The pins of
# registers and SRAMs are judged a second time with their wires at M3's resistance and capacitance, since release
# 1.2's routed leaf nets lie 84% on M2 and M3 (30% and 54% of their length, 36 to 46 ohm/um) and only 2% on M5:
# at M5's 19 ohm/um its sparsest leaf was read 30 ps fast and was left to the ECO stage.
set_propagated_clock [all_clocks]
set clock_slew_max_ss 45.0
set larger {
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
}
source $::env(FLOW_DIR)/leaf_split.tcl
set resized 0
set split 0
# Clock drivers with a pin over the limit: every clock pin with the trunks' wire, then the registers' and SRAMs' pins
# with the leaves' wire
proc slow_drivers_both {limit} {
  estimate_parasitics -placement
  set drivers [slow_clock_drivers $limit]
  set_wire_rc -clock -layer M3
  estimate_parasitics -placement
  dict for {driver pins} [slow_clock_drivers $limit 1] {
    if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $pins} {
      dict set drivers $driver $pins
    }
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return $drivers
}
for {set round 0} {$round < 6} {incr round} {
  set drivers [slow_drivers_both $clock_slew_max_ss]
  set changed 0
  dict for {driver pins} $drivers {
    set name [[$driver getMaster] getName]
    if {[dict exists $larger $name]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $larger $name]]
      incr resized
      incr changed
    } elseif {[string match BUF* $name]} {
      split_leaf $driver
      incr split
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
set left 0
dict for {driver pins} [slow_drivers_both $clock_slew_max_ss] {
  incr left $pins
}
puts [format "cts: %d leaf drivers made larger and %d split for clock pins over %.0f ps at slow (leaves at M3), %d such pins left" \
  $resized $split $clock_slew_max_ss $left]

# Branches balanced
# The builder balances the gates' clock pins and its own leaves, but not what lies below the gates, so a branch is
# the gate with its leaves, or one of the builder's leaf buffers, and early branches get delay buffers at their input.
# Arrivals are the mean over each branch's registers at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc register_clock_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF)} $master]} {
    return [get_pins [$inst getName]/CLK]
  }
  return ""
}
proc branch_heads {port} {
  set heads [dict create]
  foreach net [tree_nets $port 1] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [register_clock_pin [$iterm getInst]]
      if {$pin eq ""} {
        continue
      }
      # Head: the gate above a leaf, the leaf buffer of the builder, or the gate that drives the register
      set driver [[$net getFirstOutput] getInst]
      set head $driver
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set above [[[$driver findITerm A] getNet] getFirstOutput]
        if {$above ne "NULL" && [string match ICG* [[[$above getInst] getMaster] getName]]} {
          set head [$above getInst]
        }
      }
      dict lappend heads $head $pin
    }
  }
  return $heads
}
proc branch_arrivals {heads} {
  set arrivals [dict create]
  dict for {head pins} $heads {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set arrivals $head [expr {$sum / [llength $pins]}]
  }
  return $arrivals
}
proc head_input {head} {
  set master [[$head getMaster] getName]
  return [$head findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}

set balance_cell BUFx2_ASAP7_75t_SL
set balance_buffers 0
set shared_buffers 0
# Useful skew at the egress: the egress places' branches are balanced 10 ps later than the others. m_axis_tready ends
# on their gates' enables and the egress outputs start at their flip-flops, so the later clock moves slack from the
# outputs, which kept +38.8 ps at the tree in the trial before, to the ready, which kept +16.3 ps.
set egress_skew 10.0
proc is_egress_head {heads head} {
  set pin [lindex [dict get $heads $head] 0]
  return [regexp {^egress\.(output_beat|skid_beat_[01]|fault_seen)} [string map {\\ {}} [get_full_name $pin]]]
}
foreach port {core_clk cfg_clk} {
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set heads [branch_heads $port]
    set arrivals [branch_arrivals $heads]
    set sorted [lsort -real [dict values $arrivals]]
    if {$round == 0} {
      set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    }
    puts [format "cts: %s round %d: %d branches, arrival at slow %.1f to %.1f ps, target %.1f ps" $port $round \
      [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]
    set step [expr {$round == 0 ? 18.0 : 12.0}]
    set added 0
    # Shared delay: heads on one net that lie within 20 um of each other, up to 8 of them, take all but one step of
    # the delay that they all need through one chain of BUFx4, and the next rounds add the rest to each. The egress
    # gates, which drive their flip-flops directly, sit together under the builder's leaves and need about two steps
    # each. Trials at the tree: a BUFx2 chain for each head took 686 balance buffers and 4.58 mW of clock power above
    # the gates at TT; buffers of the net's driver cell shared by all heads on a net took 352 but 5.14 mW; BUFx4
    # shared for all steps took 382 and 4.22 mW, with some branches 33 ps late; this way took 416 and 4.20 mW.
    set counts [dict create]
    set groups [dict create]
    set cell_um 20.0
    dict for {head arrival} $arrivals {
      set head_target [expr {[is_egress_head $heads $head] ? $target + $egress_skew : $target}]
      set count [expr {int(($head_target - $arrival) / $step + 0.5)}]
      if {$round > 0} {
        # A branch still more than 8 ps early gets a buffer for each whole step and at least one; the heads under
        # shared buffers come here with up to two steps left.
        set gap [expr {$head_target - $arrival}]
        set count [expr {$gap > 8.0 ? max(1, int($gap / 18.0 + 0.3)) : 0}]
      }
      dict set counts $head $count
      lassign [$head getLocation] x y
      set key [list [[head_input $head] getNet] [expr {int($x / $dbu / $cell_um)}] [expr {int($y / $dbu / $cell_um)}]]
      dict lappend groups $key $head
    }
    if {$round == 0} {
      dict for {key members} $groups {
        set net [lindex $key 0]
        for {set first 0} {$first < [llength $members]} {incr first 8} {
          set group_heads [lrange $members $first [expr {$first + 7}]]
          set shared [expr {[tcl::mathfunc::min {*}[lmap head $group_heads {dict get $counts $head}]] - 1}]
          if {[llength $group_heads] < 3 || $shared < 1} {
            continue
          }
          set pins [lmap head $group_heads {get_pins [$head getName]/[[[head_input $head] getMTerm] getName]}]
          set points [lmap head $group_heads {$head getLocation}]
          set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
          set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
          for {set index 0} {$index < $shared} {incr index} {
            set name balance_$balance_buffers
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -buffer_name $name -net_name ${name}_clk \
              -location [list $x $y]
            incr balance_buffers
            incr shared_buffers
            incr added
          }
          # A BUFx4 under up to 8 gates delays more than a step, so the rest of each head's delay is left to the
          # next rounds, which add a buffer where a branch is still more than 8 ps early.
          foreach head $group_heads {
            dict set counts $head 0
          }
        }
      }
    }
    dict for {head arrival} $arrivals {
      set count [dict get $counts $head]
      set input [head_input $head]
      lassign [$head getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name balance_$balance_buffers
        insert_buffer -buffer_cell $balance_cell -load_pins [get_pins [$head getName]/[[$input getMTerm] getName]] \
          -buffer_name $name -net_name ${name}_clk -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr balance_buffers
        incr added
      }
    }
    if {$added == 0} {
      break
    }
  }
}
puts "cts: $balance_buffers buffers balance the branches, $shared_buffers of them shared by up to 8 heads within 20 um"

# SRAM clock pins ahead of their input registers
# Each SRAM needs 50 ps of hold at its inputs at every corner. Its lead at a corner is the earliest arrival at its
# input registers less the latest arrival at its clock pin, as the hold check takes them. The pin gets a BUFx12 of its
# own beside it, hung on a tree net ahead of the gates (so that no enable stops an SRAM's clock) with a load within
# 40 um of the pin: the latest such net that leaves a lead of at least 50 ps at SS and 25 ps at FF, or where none
# does, the one with the largest lead at FF. The leads aimed at on the final block are 20 ps at SS and 10 ps at FF;
# the 30 and 15 ps above them cover the change from this estimate to the routed block. The buffer's delay is taken
# as 30 ps at SS and 15 ps at FF first and then as measured, and BUFx2 delay buffers ahead of it take up what both
# corners leave over their leads. Release 1.3 chose the feed at SS alone, on the mean of only three input registers
# of each SRAM (the names with brackets were not found), and bank_b0 led its data registers by 5 ps at FF.
set ram_lead_ss 50.0
set ram_lead_ff 25.0

# Arrival of the rising clock at a pin at one corner, the earliest (min) or the latest (max), in ps
proc corner_arrival {pin corner side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "cts: no $side arrival at [get_full_name $pin] at $corner"
  }
  return $found
}
proc update_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

update_arrivals
set tree_loads {}
foreach net [tree_nets core_clk 0] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      lappend tree_loads [list $net [corner_arrival $pin slow max] [corner_arrival $pin fast max] \
        {*}[[$load getInst] getLocation]]
    }
  }
}
# Feed of an SRAM's buffer from the loads within 40 um: {net arrival_ss arrival_ff distance}
proc ram_feed {loads pin_x pin_y registers delays} {
  global ram_lead_ss ram_lead_ff
  lassign $registers earliest_ss earliest_ff
  lassign $delays delay_ss delay_ff
  set best ""
  set fallback ""
  foreach load $loads {
    lassign $load net arrival_ss arrival_ff x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$distance > 40.0} {
      continue
    }
    set lead_ss [expr {$earliest_ss - $arrival_ss - $delay_ss}]
    set lead_ff [expr {$earliest_ff - $arrival_ff - $delay_ff}]
    if {$fallback eq "" || $lead_ff > [lindex $fallback 4]} {
      set fallback [list $net $arrival_ss $arrival_ff $distance $lead_ff]
    }
    if {$lead_ss >= $ram_lead_ss && $lead_ff >= $ram_lead_ff && ($best eq "" || $arrival_ss > [lindex $best 1])} {
      set best [list $net $arrival_ss $arrival_ff $distance $lead_ff]
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$fallback eq ""} {
    error "cts: no tree net within 40 um of an SRAM clock pin"
  }
  return $fallback
}
# Earliest arrival at an SRAM's input registers at SS and at FF, and their count
proc ram_registers {ram} {
  set pins {}
  foreach pin [get_fanin -to [get_pins $ram/* -filter "direction == input"] -startpoints_only -flat] {
    if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "cts: no input register found for $ram"
  }
  set ss [tcl::mathfunc::min {*}[lmap pin $pins {corner_arrival $pin slow min}]]
  set ff [tcl::mathfunc::min {*}[lmap pin $pins {corner_arrival $pin fast min}]]
  return [list $ss $ff [llength $pins]]
}
proc ram_leads {ram registers} {
  update_arrivals
  set pin [get_pins $ram/clk]
  return [list [expr {[lindex $registers 0] - [corner_arrival $pin slow max]}] \
    [expr {[lindex $registers 1] - [corner_arrival $pin fast max]}]]
}
set ram_feeds {}
foreach iterm $ram_clock_pins {
  set ram [[$iterm getInst] getName]
  set registers [ram_registers $ram]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set feed [lindex [ram_feed $tree_loads $pin_x $pin_y $registers {30.0 15.0}] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] ${ram}_clock_buffer]
  set ram_net [odb::dbNet_create $block ${ram}_clock]
  $ram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $ram_net
  $iterm connect $ram_net
  $buffer setLocation [expr {$pin_x - 4 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend ram_feeds [list $ram $buffer $pin_x $pin_y $registers]
}
estimate_parasitics -placement
update_arrivals
foreach entry $ram_feeds {
  lassign $entry ram buffer pin_x pin_y registers
  set input_pin [get_pins [$buffer getName]/A]
  set pin [get_pins $ram/clk]
  set delays [list [expr {[corner_arrival $pin slow max] - [corner_arrival $input_pin slow max]}] \
    [expr {[corner_arrival $pin fast max] - [corner_arrival $input_pin fast max]}]]
  lassign [ram_feed $tree_loads $pin_x $pin_y $registers $delays] feed arrival_ss arrival_ff distance
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
  puts [format "cts: %s/clk fed from %s at %.1f ps at SS and %.1f ps at FF, %.1f um away, %.1f and %.1f ps to the pin" \
    $ram [$feed getName] $arrival_ss $arrival_ff $distance {*}$delays]
}
# Delay buffers where both corners leave more than a buffer's delay over their leads, one a round
estimate_parasitics -placement
set ram_delays 0
for {set round 0} {$round < 6} {incr round} {
  set added 0
  foreach entry $ram_feeds {
    lassign $entry ram buffer pin_x pin_y registers
    lassign [ram_leads $ram $registers] lead_ss lead_ff
    if {$lead_ss - 18.0 >= $ram_lead_ss && $lead_ff - 9.0 >= $ram_lead_ff} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name ${ram}_clock_delay$round -net_name ${ram}_clock_delay$round \
        -location [list [expr {double($pin_x) / $dbu - 6.0}] [expr {double($pin_y) / $dbu}]]
      incr ram_delays
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $ram_delays delay buffers ahead of the SRAM clock buffers"
foreach entry $ram_feeds {
  lassign $entry ram buffer pin_x pin_y registers
  lassign [ram_leads $ram $registers] lead_ss lead_ff
  puts [format "cts: %s/clk %.1f ps ahead of the earliest of its %d input registers at SS and %.1f ps at FF" $ram \
    $lead_ss [lindex $registers 2] $lead_ff]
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

# Spare flip-flops on the tree above the gates
# Each spare flip-flop gets a BUFx4 of its own, placed where the tree net of its domain passes nearest to it (the net's
# driving buffer or a load: buffer, clock gate or ungated flip-flop) and hung on that net, after the balance and the
# cfg_clk delay, so that no enable holds the spare. The port nets, the SRAM feeds and the other spares are left out.
# The net takes one pin and a short wire, and the wire to the spare, up to 52 um in the east column's north part, has
# a driver of its own: hung directly, the far spares slowed a builder leaf's pins over the limit, and a spare beside
# a trunk net took the trunk's slew, 124 ps at TT, where no register pin had been.
proc spare_points {domain} {
  set points {}
  foreach net [tree_nets $domain 0] {
    if {[llength [$net getBTerms]] > 0 || [regexp {\.ram_clock} [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set net_points [list [list {*}[[$driver getInst] getLocation] $net [$driver getInst]]]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [regexp {^spare_g[0-9]+_(dff|clock)$} [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set net_points {}
        break
      }
      lappend net_points [list {*}[$inst getLocation] $net $inst]
    }
    set points [concat $points $net_points]
  }
  return $points
}
set spare_points [dict create core_clk [spare_points core_clk] cfg_clk [spare_points cfg_clk]]
set spare_buffers 0
foreach entry $spare_clock_pins {
  lassign $entry iterm domain
  set spare [$iterm getInst]
  lassign [$spare getLocation] spare_x spare_y
  set best ""
  foreach point [dict get $spare_points $domain] {
    lassign $point x y net inst
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $inst $x $y]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net of $domain for [$spare getName]"
  }
  lassign $best distance net inst x y
  set distance_um [expr {double($distance) / $dbu}]
  regexp {^(spare_g[0-9]+)_dff$} [$spare getName] -> group
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] ${group}_clock]
  set spare_net [odb::dbNet_create $block ${group}_clock_out]
  $spare_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $spare_net
  $iterm connect $spare_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr spare_buffers
  puts [format "cts: %s on %s through %s beside %s, %.1f um away" [$spare getName] [$net getName] [$buffer getName] \
    [$inst getName] $distance_um]
}
puts "cts: $spare_buffers spare clock buffers"
estimate_parasitics -placement

# Legal and supplied
detailed_placement
check_placement
global_connect
check_supplies

write_db $::env(RESULTS_DIR)/4_1_cts.odb
