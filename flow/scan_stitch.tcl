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
  proc pin_x {name fallback} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan_stitch: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$bpin getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    return $fallback
  }

  # Net of the clock gate above a leaf, or the leaf net itself where a gate or the tree drives it directly
  proc gate_net {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return [[[$driver getInst] findITerm A] getNet]
    }
    return $net
  }

  # Scan flip-flops by clock
  array unset flops
  array set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    # A spare flip-flop (flow/spares.tcl) has its scan pins tied low and joins no chain
    if {[regexp {^spare_g[0-9]+_dff$} $name]} {
      continue
    }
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
    set leaf_net [[$inst findITerm CLK] getNet]
    lappend flops($root) [list $inst $x $y [gate_net $leaf_net] $leaf_net]
  }

  # Members grouped by the element at key, groups in order of their mean height
  proc groups_by_height {members key direction} {
    array set group {}
    foreach member $members {
      lappend group([lindex $member $key]) $member
    }
    set keys {}
    foreach net [array names group] {
      set sum 0
      foreach member $group($net) {
        incr sum [lindex $member 2]
      }
      lappend keys [list $net [expr {$direction * double($sum) / [llength $group($net)]}]]
    }
    return [lmap key [lsort -real -index 1 $keys] {set group([lindex $key 0])}]
  }

  # Order of a run north (1) or south (-1) through one half of a slab
  # Flip-flops under one clock gate stay together, and under one leaf within it, so that a link joins two
  # flip-flops of one gate's tree wherever it can. Gates and leaves are visited by their mean height.
  proc run_order {members direction} {
    set order {}
    foreach gate [groups_by_height $members 3 $direction] {
      foreach leaf [groups_by_height $gate 4 $direction] {
        if {$direction > 0} {
          lappend order {*}[lsort -integer -index 2 $leaf]
        } else {
          lappend order {*}[lsort -integer -decreasing -index 2 $leaf]
        }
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
      lappend ports [list $index [expr {[pin_x "scan_in\[$index\]" $index] + [pin_x "scan_out\[$index\]" $index]}]]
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
      if {[pin_x "scan_in\[$index\]" 0] <= [pin_x "scan_out\[$index\]" 0]} {
        set order [concat [run_order $west 1] [run_order $east -1]]
      } else {
        set order [concat [run_order $east 1] [run_order $west -1]]
      }
      # The chain ends on the flip-flop nearest its scan_out pin, whose output then drives only a short wire
      # to the port; every other link keeps the order above.
      set out_x [pin_x "scan_out\[$index\]" 0]
      set nearest 0
      set nearest_distance ""
      set position -1
      foreach member $order {
        incr position
        set distance [expr {abs([lindex $member 1] - $out_x) + [lindex $member 2]}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $position
          set nearest_distance $distance
        }
      }
      set order [concat [lreplace $order $nearest $nearest] [list [lindex $order $nearest]]]
      lappend chains [list $index $clock [lmap member $order {lindex $member 0}]]
      incr start $length
      incr k
    }
  }

  # Links from scan_in through SI and QN to scan_out
  set drivers_removed 0
  set report {}
  set wire 0
  set longest 0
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
      set location [$inst getLocation]
      set clock_net [[$inst findITerm CLK] getNet]
      if {$previous_clock ne "" && $clock_net ne $previous_clock} {
        incr crossings
      }
      set previous_clock $clock_net
      if {$previous ne ""} {
        set link [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
        incr wire $link
        set longest [expr {max($longest, $link)}]
      }
      set previous $location
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [output_net [$inst findITerm QN]]
    }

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

  # Test enables: the swap set them, and a clock gate added since is reconnected
  set scan_en [[$block findBTerm scan_en] getNet]
  set flops_on_scan_en 0
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      lappend gates $inst
    } elseif {[regexp {^SDFH} $master] && ![regexp {^spare_g[0-9]+_dff$} [$inst getName]]} {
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
  set dbu [$block getDbUnitsPerMicron]
  puts [format "scan_stitch: links between flip-flops %.0f um in all, longest %.1f um" [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
  puts "scan_stitch: $crossings links join flip-flops of different clock nets"
  puts "scan_stitch: chain list in $path"
}
