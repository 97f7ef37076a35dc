# Scan chain stitching by location after global placement

namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable root_of_net
  array unset root_of_net
  array set root_of_net {}

  # Scan ports of each clock
  set plan {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} cfg_clk {15}}
  set sync_pattern {reset_sync\\?[./]stage[0-9]}

  # Follow a clock net back through gates and buffers to its port
  proc clock_root {net} {
    variable root_of_net
    set visited {}
    set root ""
    while {$net ne "NULL"} {
      set name [$net getName]
      if {[info exists root_of_net($name)]} {
        set root $root_of_net($name)
        break
      }
      lappend visited $name
      set port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      if {$port ne ""} {
        set root $port
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    foreach name $visited {
      set root_of_net($name) $root
    }
    return $root
  }

  # Follow a net back through buffers to the port that drives it
  proc driving_port {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Remove tie cells and buffers left without loads
  proc remove_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return 0
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $inst
      return 1
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      return [expr {1 + [remove_dead_driver $input]}]
    }
    return 0
  }

  # Net on an output pin, made if missing
  proc output_net {iterm} {
    variable block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set name "scan_[[$iterm getInst] getName]"
      set net [odb::dbNet_create $block $name]
      $iterm connect $net
    }
    return $net
  }

  # Pin position of a port, or a stand-in where pins are not placed yet
  proc pin_xy {name fallback} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan_stitch: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    return $fallback
  }

  # Scan flip-flops by clock
  array unset flops
  array set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[regexp $sync_pattern $name]} {
      error "scan_stitch: synchronizer $name is a scan flip-flop"
    }
    if {![$inst isPlaced]} {
      error "scan_stitch: $name is not placed"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $plan $root]} {
      error "scan_stitch: clock of $name traces to '$root', which has no chains"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $inst $x $y [[$inst findITerm CLK] getNet]]
  }

  # Clock gate groups of one half of a slab, each sorted by height, in the order of their mean heights
  # Flip-flops under one clock gate stay together, since the tree gives each gate's registers about one arrival, while
  # arrivals under different gates differ by up to 170 ps, which a link between them pays for in hold buffers.
  proc half_groups {members direction} {
    array set group {}
    foreach member $members {
      lappend group([lindex $member 3]) $member
    }
    set keys {}
    foreach net [array names group] {
      set sum 0
      foreach member $group($net) {
        incr sum [lindex $member 2]
      }
      lappend keys [list [lsort -integer -index 2 $group($net)] [expr {$direction * double($sum) / [llength $group($net)]}]]
    }
    return [lmap key [lsort -real -index 1 $keys] {lindex $key 0}]
  }

  # Manhattan distance
  proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  # Direction of each group, north or south, that gives the shortest links between groups
  # Each group is run from its lowest to its highest flip-flop or back, so only its ends count. The result is the
  # wire of those links and, per group, 0 to run it north and 1 to run it south.
  proc group_directions {groups start end} {
    set costs {}
    set choices {}
    set previous {}
    foreach members $groups {
      set low [lrange [lindex $members 0] 1 2]
      set high [lrange [lindex $members end] 1 2]
      set ends [list [list $low $high] [list $high $low]]
      set step_costs {}
      set step_choices {}
      foreach pair $ends {
        lassign $pair entry exit
        if {[llength $previous] == 0} {
          lappend step_costs [distance $start $entry]
          lappend step_choices -1
          continue
        }
        set best ""
        foreach cost $costs last $previous direction {0 1} {
          set total [expr {$cost + [distance [lindex $last 1] $entry]}]
          if {$best eq "" || $total < $best} {
            set best $total
            set from $direction
          }
        }
        lappend step_costs $best
        lappend step_choices $from
      }
      lappend choices $step_choices
      set costs $step_costs
      set previous $ends
    }
    set total0 [expr {[lindex $costs 0] + [distance [lindex $previous 0 1] $end]}]
    set total1 [expr {[lindex $costs 1] + [distance [lindex $previous 1 1] $end]}]
    set direction [expr {$total0 <= $total1 ? 0 : 1}]
    set wire [expr {min($total0, $total1)}]
    set directions {}
    for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
      set directions [linsert $directions 0 $direction]
      set direction [lindex $choices $index $direction]
    }
    return [list $wire $directions]
  }

  # Order of a chain through the groups of both halves of its slab
  # The groups come by mean height, north through the first half and south through the second. Each group is then
  # tried a few places earlier or later in its half, and kept where the links between groups are shortest, so that
  # groups that overlap in height follow each other end to end. The first link starts at scan_in and the last ends
  # at scan_out.
  proc chain_order {first second start end} {
    set window 6
    set halves [list $first $second]
    set best [lindex [group_directions [concat {*}$halves] $start $end] 0]
    set improved 1
    while {$improved} {
      set improved 0
      for {set half 0} {$half < 2} {incr half} {
        set count [llength [lindex $halves $half]]
        for {set index 0} {$index < $count} {incr index} {
          set groups [lindex $halves $half]
          set moved [lindex $groups $index]
          set rest [lreplace $groups $index $index]
          set chosen ""
          set from [expr {max(0, $index - $window)}]
          set to [expr {min($count - 1, $index + $window)}]
          for {set place $from} {$place <= $to} {incr place} {
            if {$place == $index} {
              continue
            }
            set trial [lreplace $halves $half $half [linsert $rest $place $moved]]
            set wire [lindex [group_directions [concat {*}$trial] $start $end] 0]
            if {$wire < $best} {
              set best $wire
              set chosen $trial
            }
          }
          if {$chosen ne ""} {
            set halves $chosen
            set improved 1
          }
        }
      }
    }
    set groups [concat {*}$halves]
    set order {}
    foreach members $groups direction [lindex [group_directions $groups $start $end] 1] {
      if {$direction == 0} {
        lappend order {*}$members
      } else {
        lappend order {*}[lreverse $members]
      }
    }
    return $order
  }

  # Chains cut from slabs of equal count, west to east; each chain runs north
  # in one half of its slab and back south in the other, so it starts and
  # ends near its scan pins on the south edge, clock gate by clock gate.
  set chains {}
  foreach {clock indexes} $plan {
    if {![info exists flops($clock)]} {
      error "scan_stitch: no scan flip-flop on $clock"
    }
    set ports {}
    foreach index $indexes {
      set input_x [lindex [pin_xy "scan_in\[$index\]" [list $index 0]] 0]
      set output_x [lindex [pin_xy "scan_out\[$index\]" [list $index 0]] 0]
      lappend ports [list $index [expr {$input_x + $output_x}]]
    }
    set members [lsort -integer -index 1 $flops($clock)]
    set total [llength $members]
    set count [llength $indexes]
    set start 0
    set k 0
    foreach port [lsort -integer -index 1 $ports] {
      set index [lindex $port 0]
      set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
      set slab [lrange $members $start [expr {$start + $length - 1}]]
      set half [expr {($length + 1) / 2}]
      set west [lrange $slab 0 [expr {$half - 1}]]
      set east [lrange $slab $half end]
      set south [list [lindex $slab $half 1] [tcl::mathfunc::min {*}[lmap member $slab {lindex $member 2}]]]
      set input_at [pin_xy "scan_in\[$index\]" $south]
      set output_at [pin_xy "scan_out\[$index\]" $south]
      if {[lindex $input_at 0] <= [lindex $output_at 0]} {
        set order [chain_order [half_groups $west 1] [half_groups $east -1] $input_at $output_at]
      } else {
        set order [chain_order [half_groups $east 1] [half_groups $west -1] $input_at $output_at]
      }
      lappend chains [list $index $clock [lmap member $order {lindex $member 0}]]
      incr start $length
      incr k
    }
  }

  # Links from scan_in through SI and QN to scan_out
  set drivers_removed 0
  set report {}
  set links {}
  set input_links {}
  set output_links {}
  set crossings 0
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index clock members
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set output_port [$block findBTerm "scan_out\[$index\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
      error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
    }
    set net [$input_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $input_port connect $net
    }
    set previous ""
    set previous_clock ""
    foreach inst $members {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$previous_clock ne "" && $clock_net ne $previous_clock} {
        incr crossings
      }
      set previous_clock $clock_net
      if {$previous ne ""} {
        lappend links [list $previous $inst [distance [$previous getLocation] [$inst getLocation]]]
      } else {
        lappend input_links [distance [pin_xy "scan_in\[$index\]" [$inst getLocation]] [$inst getLocation]]
      }
      set previous $inst
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [output_net [$inst findITerm QN]]
    }
    lappend output_links [distance [$previous getLocation] [pin_xy "scan_out\[$index\]" [$previous getLocation]]]

    # The RTL ties scan_out low
    set old [$output_port getNet]
    if {$old ne $net} {
      if {$old ne "NULL"} {
        $output_port disconnect
        incr drivers_removed [remove_dead_driver $old]
      }
      $output_port connect $net
    }

    set first [string map {\\ {}} [[lindex $members 0] getName]]
    set last [string map {\\ {}} [[lindex $members end] getName]]
    lappend report [list $index $clock [llength $members] "scan_in\[$index\]" "scan_out\[$index\]" $first $last]
  }

  # Buffers on long links
  # SDFHx1 drives QN at 11.2 ps/fF at SS. Sign-off read 462 ps at SS at the far end of a 112 um link from a FIFO
  # entry's QN, about 3.9 ps a micron, so 60 um keeps a link within 256 ps, 20% under the 320 ps limit. A longer link
  # gets a BUFx2 next to the flip-flop, on the scan input alone: the QN then drives its functional loads and one
  # buffer input, and the buffer, at 5.8 ps/fF, drives up to 100 um of the link, which leaves room for the wire's own
  # resistance. Links over 100 um get more buffers spaced along them. The links from scan_in and to scan_out are left
  # to the port buffers and the electrical repair of the next stage.
  set dbu [$block getDbUnitsPerMicron]
  set link_max [expr {60 * $dbu}]
  set buffer_reach [expr {100 * $dbu}]
  set buffer_offset [expr {1 * $dbu}]
  set buffers 0
  set long_links 0
  set segments {}
  foreach link $links {
    lassign $link driver load length
    if {$length <= $link_max} {
      lappend segments $length
      continue
    }
    incr long_links
    lassign [$driver getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    set count [expr {int(ceil(double($length - $buffer_offset) / $buffer_reach))}]
    set spacing [expr {double($length - $buffer_offset) / $count}]
    lappend segments $buffer_offset {*}[lrepeat $count [expr {int($spacing)}]]
    # insert_buffer numbers the names, so each new buffer is found as the driver of the pin that it took
    set load_term [$load findITerm SI]
    for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
      set fraction [expr {($buffer_offset + $step * $spacing) / $length}]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [[$load_term getInst] getName]/[[$load_term getMTerm] getName]] \
        -buffer_name scan_link_buffer -net_name scan_link \
        -location [list [expr {($x0 + $fraction * ($x1 - $x0)) / $dbu}] [expr {($y0 + $fraction * ($y1 - $y0)) / $dbu}]]
      set load_term [[[[$load_term getNet] getFirstOutput] getInst] findITerm A]
      incr buffers
    }
  }

  # Test enables: the swap set them, and a clock gate added since is reconnected
  set scan_en [[$block findBTerm scan_en] getNet]
  set flops_on_scan_en 0
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      lappend gates $inst
    } elseif {[regexp {^SDFH} $master]} {
      if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        error "scan_stitch: SE of [$inst getName] is not on scan_en"
      }
      incr flops_on_scan_en
    }
  }
  set gates_reconnected 0
  foreach inst $gates {
    set se [$inst findITerm SE]
    set old [$se getNet]
    if {$old ne "NULL" && [driving_port $old] eq "scan_en"} {
      continue
    }
    if {$old ne "NULL"} {
      $se disconnect
      incr drivers_removed [remove_dead_driver $old]
    }
    $se connect $scan_en
    incr gates_reconnected
  }

  # Chain list for the shift simulation
  if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set path $::env(SCAN_CHAINS_FILE)
  } elseif {[info exists ::env(RESULTS_DIR)]} {
    set path $::env(RESULTS_DIR)/scan_chains.txt
  } else {
    set path scan_chains.txt
  }
  set file [open $path w]
  puts $file "# chain clock length scan_in scan_out first last (netlist names)"
  foreach line $report {
    puts $file [join $line " "]
  }
  close $file

  # Summary
  set lengths {}
  foreach line $report {
    lappend lengths "[lindex $line 1]:[lindex $line 2]"
  }
  puts "scan_stitch: [llength $report] chains, lengths [join $lengths { }]"
  puts "scan_stitch: SE on scan_en: $flops_on_scan_en scan flip-flops and [llength $gates] clock gates, $gates_reconnected of them reconnected here"
  puts "scan_stitch: tie cells and buffers removed: $drivers_removed"
  set link_lengths [lsort -integer [lmap link $links {lindex $link 2}]]
  set quantiles [lmap share {0.5 0.9 0.99} {expr {[lindex $link_lengths [expr {int($share * [llength $link_lengths])}]] / double($dbu)}}]
  puts [format "scan_stitch: links between flip-flops %.0f um in all, median %.1f, 90%% %.1f, 99%% %.1f, longest %.1f um" \
    [expr {[tcl::mathop::+ {*}$link_lengths] / double($dbu)}] {*}$quantiles [expr {[lindex $link_lengths end] / double($dbu)}]]
  puts [format "scan_stitch: %d links over %.0f um, %d buffers on them (BUFx2, up to %.0f um each), longest wire now %.1f um" \
    $long_links [expr {double($link_max) / $dbu}] $buffers [expr {double($buffer_reach) / $dbu}] \
    [expr {[tcl::mathfunc::max {*}$segments] / double($dbu)}]]
  puts [format "scan_stitch: links from scan_in up to %.1f um, to scan_out up to %.1f um" \
    [expr {[tcl::mathfunc::max {*}$input_links] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$output_links] / double($dbu)}]]
  puts "scan_stitch: $crossings links join flip-flops of different clock nets"
  puts "scan_stitch: chain list in $path"
}
