# Spare cell groups, placed after global placement and before the gate split and the scan stitch
# Every input is tied low but the flip-flop's clock, which goes on its domain's port net here. The tree stage takes it
# off before the tree builder and hangs it on the tree above the clock gates (flow/cts.tcl), so that no clock gate's
# enable holds it: the sign-off command's equivalence check decides a spare flip-flop only there. The flip-flop is on
# no scan chain and its output on no net.

namespace eval spares {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable vt _ASAP7_75t_L
  # Cells of a group by row
  variable rows {
    {{dff SDFHx1} {nand0 NAND2x1} {nand1 NAND2x1} {nor0 NOR2x1} {nor1 NOR2x1}}
    {{tie0 TIELOx1} {inv0 INVx1} {inv1 INVx1} {aoi AOI22x1} {oai OAI22x1} {xor XOR2x1} {buf BUFx4} {tie1 TIELOx1}}
  }
  # Grid pitch, and the groups nearest the register file that go on cfg_clk
  variable pitch_um 24.0
  variable cfg_groups 2

  proc um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Clock port at the root of a net, through clock gates and buffers
  proc clock_port {net} {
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
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  # Grid nodes in um, from the macro columns and the core
  proc grid {} {
    variable block
    variable pitch_um
    set core [$block getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set x1 [um [$core xMax]]
    set y1 [um [$core yMax]]
    set columns [dict create]
    set south_top $y0
    set north_bottom $y1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      dict set columns [um [$box xMin]] [um [$box xMax]]
      if {[um [$box yMin]] <= $y0 + 1.0} {
        set south_top [expr {max($south_top, [um [$box yMax]])}]
      } else {
        set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
      }
    }
    if {[dict size $columns] == 0 || $south_top >= $north_bottom} {
      error "spares: no SRAM rows found to fit the grid to"
    }
    set nodes {}
    set west $x0
    foreach left [lsort -real [dict keys $columns]] {
      set right [dict get $columns $left]
      # Channel west of the column, and the column's two nodes in the band
      for {set y [expr {$y0 + $pitch_um / 2}]} {$y < $y1} {set y [expr {$y + $pitch_um}]} {
        lappend nodes [list [expr {($west + $left) / 2}] $y]
      }
      foreach part {0.25 0.75} {
        lappend nodes [list [expr {($left + $right) / 2}] [expr {$south_top + $part * ($north_bottom - $south_top)}]]
      }
      set west $right
    }
    # East column at twice the density: two columns, the second half a pitch higher
    foreach part {0.25 0.75} offset {0.5 1.0} {
      for {set y [expr {$y0 + $offset * $pitch_um / 2}]} {$y < $y1 - 2.0} {set y [expr {$y + $pitch_um}]} {
        lappend nodes [list [expr {$west + $part * ($x1 - $west)}] $y]
      }
    }
    return $nodes
  }

  # Occupied area by bin of ten sites and one row, from every placed cell; macros and their halo fill their bins
  proc occupancy {} {
    variable block
    variable bin_w
    variable bin_h
    variable occupied
    variable core_box
    set site [[lindex [$block getRows] 0] getSite]
    set bin_w [expr {10 * [$site getWidth]}]
    set bin_h [$site getHeight]
    set core_box [$block getCoreArea]
    array unset occupied
    array set occupied {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set halo 0
      set full 0
      if {[[$inst getMaster] isBlock]} {
        set halo [expr {2 * $bin_w}]
        set full 1
      }
      set bx0 [expr {([$box xMin] - $halo - [$core_box xMin]) / $bin_w}]
      set bx1 [expr {([$box xMax] + $halo - [$core_box xMin] - 1) / $bin_w}]
      set by0 [expr {([$box yMin] - $halo - [$core_box yMin]) / $bin_h}]
      set by1 [expr {([$box yMax] + $halo - [$core_box yMin] - 1) / $bin_h}]
      for {set i $bx0} {$i <= $bx1} {incr i} {
        set lo [expr {max([$box xMin] - $halo, [$core_box xMin] + $i * $bin_w)}]
        set hi [expr {min([$box xMax] + $halo, [$core_box xMin] + ($i + 1) * $bin_w)}]
        if {$hi <= $lo} {
          continue
        }
        for {set j $by0} {$j <= $by1} {incr j} {
          set key $i,$j
          if {$full || [string match TAPCELL* [[$inst getMaster] getName]]} {
            set occupied($key) 1e12
          } elseif {[info exists occupied($key)]} {
            set occupied($key) [expr {$occupied($key) + double($hi - $lo)}]
          } else {
            set occupied($key) [expr {double($hi - $lo)}]
          }
        }
      }
    }
  }

  # Lower left corner, in database units, of the freest window of 6 bins by 2 rows within 3 um and 10 rows of a node,
  # so that each group stays near its node and the grid keeps its reach
  proc free_window {x y} {
    variable dbu
    variable bin_w
    variable bin_h
    variable occupied
    variable core_box
    set ci [expr {int(($x * $dbu - [$core_box xMin]) / $bin_w)}]
    set cj [expr {int(($y * $dbu - [$core_box yMin]) / $bin_h)}]
    set bins_x [expr {([$core_box xMax] - [$core_box xMin]) / $bin_w}]
    set bins_y [expr {([$core_box yMax] - [$core_box yMin]) / $bin_h}]
    set reach [expr {int(3.0 * $dbu / $bin_w)}]
    set best ""
    for {set i [expr {$ci - $reach}]} {$i <= $ci + $reach} {incr i} {
      if {$i < 1 || $i + 7 > $bins_x} {
        continue
      }
      for {set j [expr {$cj - 10}]} {$j <= $cj + 10} {incr j} {
        if {$j < 1 || $j + 3 > $bins_y} {
          continue
        }
        set cost 0.0
        for {set di 0} {$di < 6} {incr di} {
          foreach dj {0 1} {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {[info exists occupied($key)]} {
              set cost [expr {$cost + $occupied($key)}]
            }
          }
        }
        # Distance from the node weighs a little, so that among equally free windows the nearest wins
        set cost [expr {$cost + 0.01 * (abs($i - $ci) * $bin_w + abs($j - $cj) * $bin_h)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $i $j]
        }
      }
    }
    if {$best eq "" || [lindex $best 0] >= 1e12} {
      error "spares: no free window near ($x, $y) um"
    }
    lassign $best cost i j
    # The window is taken: its bins count as full for the next groups
    for {set di 0} {$di < 6} {incr di} {
      foreach dj {0 1} {
        set occupied([expr {$i + $di}],[expr {$j + $dj}]) 1e12
      }
    }
    return [list [expr {[$core_box xMin] + $i * $bin_w}] [expr {[$core_box yMin] + $j * $bin_h}]]
  }

  # Row orientation at a height
  proc row_orient {y} {
    variable block
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y} {
        return [$row getOrient]
      }
    }
    error "spares: no row at y [um $y] um"
  }
}

# Gated flip-flops of cfg_clk, the register file's, which the two cfg_clk groups are placed nearest to
set cfg_points {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[spares::clock_port $net] eq "cfg_clk"} {
    lappend cfg_points [spares::centre $inst]
  }
}

# Nodes, the cfg_clk ones nearest the register file's flip-flops
set spare_nodes [spares::grid]
if {[llength $spare_nodes] != $::env(SPARE_GROUPS)} {
  error "spares: the grid has [llength $spare_nodes] nodes, SPARE_GROUPS is $::env(SPARE_GROUPS)"
}
if {[llength $cfg_points] == 0} {
  error "spares: no gated flip-flop on cfg_clk"
}
set cfg_x [expr {[tcl::mathop::+ {*}[lmap p $cfg_points {lindex $p 0}]] / double([llength $cfg_points]) / $dbu}]
set cfg_y [expr {[tcl::mathop::+ {*}[lmap p $cfg_points {lindex $p 1}]] / double([llength $cfg_points]) / $dbu}]
set by_cfg [lsort -real -index 0 [lmap node $spare_nodes {
  list [expr {abs([lindex $node 0] - $cfg_x) + abs([lindex $node 1] - $cfg_y)}] $node
}]]
set cfg_nodes [lmap item [lrange $by_cfg 0 [expr {$spares::cfg_groups - 1}]] {lindex $item 1}]

spares::occupancy
set spare_area 0.0
set spare_vt $spares::vt
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_groups {}
foreach node $spare_nodes {
  lassign $node node_x node_y
  set group "spare_g[llength $spare_groups]"
  lassign [spares::free_window $node_x $node_y] wx wy

  # Cells, row by row from the window's corner
  set cells [dict create]
  set row_y $wy
  foreach row $spares::rows {
    set x $wx
    set orient [spares::row_orient $row_y]
    foreach cell $row {
      lassign $cell name master_name
      set master [[ord::get_db] findMaster $master_name$spare_vt]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name$spare_vt"
      }
      set inst [odb::dbInst_create $block $master ${group}_$name]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      dict set cells $name $inst
    }
    set row_y [expr {$row_y + $row_height}]
  }
  lappend spare_groups [list $group [expr {$node in $cfg_nodes ? "cfg_clk" : "core_clk"}] $wx $wy $cells]
}

# Supplies
global_connect

set spare_lines {}
foreach entry $spare_groups {
  lassign $entry group domain wx wy cells

  # Ties: every input but the flip-flop's clock, shared in turn between the two tie cells
  set ties {}
  foreach name {tie0 tie1} {
    set net [odb::dbNet_create $block ${group}_${name}_low]
    [[dict get $cells $name] findITerm L] connect $net
    lappend ties $net
  }
  set turn 0
  dict for {name inst} $cells {
    if {[string match tie* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ($name eq "dff" && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      $iterm connect [lindex $ties $turn]
      set turn [expr {1 - $turn}]
    }
  }

  # Flip-flop's clock on the domain's port net until the tree stage
  set port_net [[$block findBTerm $domain] getNet]
  if {$port_net eq "NULL"} {
    error "spares: no net on the port $domain"
  }
  [[dict get $cells dff] findITerm CLK] connect $port_net

  # Only now dont_touch, on the gates and ties; the flip-flop stays free, since the tree stage moves its clock pin
  dict for {name inst} $cells {
    if {$name ne "dff"} {
      $inst setDoNotTouch 1
    }
  }
  lappend spare_lines [format "%s %s %.1f %.1f" $group $domain [spares::um $wx] [spares::um $wy]]
}

# Supplies of every spare cell
foreach line $spare_lines {
  set group [lindex $line 0]
  foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# List of the groups for the integration notes
set spare_file [open $::env(RESULTS_DIR)/spare_groups.txt w]
puts $spare_file "# group domain x_um y_um (written by flow/spares.tcl: each group's clock domain and its lower left corner\
before legalization)"
puts $spare_file [join $spare_lines \n]
close $spare_file
puts [format "spares: %d groups (%d on cfg_clk), %.1f um2, on a grid of %d nodes" [llength $spare_groups] $spares::cfg_groups \
  $spare_area [llength $spare_nodes]]
