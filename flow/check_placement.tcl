# Placed database against the floorplan and scan targets

set failures 0
set checks 0

proc verdict {name summary problems} {
  global failures checks
  incr checks
  if {[llength $problems] == 0} {
    puts "check_placement: pass $name: $summary"
  } else {
    incr failures
    set shown [join [lrange $problems 0 4] "; "]
    if {[llength $problems] > 5} {
      append shown "; and [expr {[llength $problems] - 5}] more"
    }
    puts "check_placement: FAIL $name: $summary: $shown"
  }
}

proc area {box} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}
}

# Overlap of two boxes given as {xmin ymin xmax ymax}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Follow a net back through buffers to the port or pin that drives it
proc driver_through_buffers {net} {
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
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Follow a clock net back through gates and buffers to its port
proc clock_root {net} {
  global root_of_net
  set visited {}
  set root ""
  while {$net ne "NULL"} {
    if {[info exists root_of_net($net)]} {
      set root $root_of_net($net)
      break
    }
    lappend visited $net
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] > 0 && $driver eq "NULL"} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach item $visited {
    set root_of_net($item) $root
  }
  return $root
}

# Scan pins and ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $loads
}

if {[catch {
  # Database and flow settings
  if {![info exists ::env(CHECK_ODB)]} {
    error "CHECK_ODB (the placed database) is not set"
  }
  if {![info exists ::env(MAX_ROUTING_LAYER)]} {
    error "MAX_ROUTING_LAYER (the flow's top signal layer) is not set"
  }
  if {![file exists $::env(CHECK_ODB)]} {
    error "no database $::env(CHECK_ODB)"
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set tech [$block getTech]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts "check_placement: $::env(CHECK_ODB)"

  # Cells and macros
  set macros {}
  set cells {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    } elseif {![$master isFiller]} {
      lappend cells $inst
      set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    }
  }

  # Utilization: cells, taps and macros over the core
  set utilization [expr {100.0 * ($cell_area + $macro_area) / [area $core]}]
  set problems {}
  if {$utilization < 50.0 || $utilization > 58.0} {
    lappend problems "outside 50% to 58%"
  }
  verdict utilization [format "%.1f%% of the core (band 50%% to 58%%)" $utilization] $problems

  # Outline
  set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {([$die yMax] - [$die yMin]) / $dbu}]
  set ratio [expr {$height / $width}]
  set problems {}
  if {abs($ratio / 1.25 - 1.0) > 0.01} {
    lappend problems "not within 1% of 1.25"
  }
  verdict outline [format "die %.3f x %.3f um, height/width %.4f (1.25 within 1%%)" $width $height $ratio] $problems

  # Macros: two rows of four, R0, flush with the north and south core edges
  set tolerance [expr {round(0.01 * $dbu)}]
  set north {}
  set south {}
  set misplaced {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      lappend misplaced "$name is a [[$inst getMaster] getName]"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      lappend misplaced "$name is [$inst getOrient]"
    }
    if {![$inst isPlaced]} {
      lappend misplaced "$name is not placed"
    }
    if {abs([$box yMax] - [$core yMax]) <= $tolerance} {
      lappend north [list [$box xMin] $name]
    } elseif {abs([$box yMin] - [$core yMin]) <= $tolerance} {
      lappend south [list [$box xMin] $name]
    } else {
      lappend misplaced "$name touches neither the north nor the south core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
      lappend misplaced "$name is outside the core"
    }
  }
  if {[llength $macros] != 8} {
    lappend misplaced "[llength $macros] macros, expected 8"
  }
  if {[llength $north] != 4 || [llength $south] != 4} {
    lappend misplaced "[llength $north] north and [llength $south] south"
  } else {
    foreach a [lsort -integer -index 0 $north] b [lsort -integer -index 0 $south] {
      if {abs([lindex $a 0] - [lindex $b 0]) > $tolerance} {
        lappend misplaced "[lindex $a 1] is not above [lindex $b 1]"
      }
    }
  }
  verdict macros "[llength $macros] macros (eight fakeram_256x128 in R0, four flush with the north and four with the south core edge, A_k above B_k within 0.01 um)" $misplaced

  # Keep-out: no cell inside a macro's halo
  set intruders {}
  set keepouts {}
  set halo_source "no macros"
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {[info exists ::env(MACRO_PLACE_HALO)]} {
      lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
      set halo_source "halo $halo_x x $halo_y um from MACRO_PLACE_HALO"
      set dx [expr {round($halo_x * $dbu)}]
      set dy [expr {round($halo_y * $dbu)}]
      set keepout [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    } elseif {$halo ne "NULL"} {
      set halo_source "halos of the database"
      set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      error "no halo for [$inst getName]: set MACRO_PLACE_HALO or the instance halo"
    }
    lappend keepouts $keepout
  }
  set problems {}
  set row_bottoms {}
  foreach row [$block getRows] {
    set box [corners [$row getBBox]]
    dict set row_bottoms [lindex $box 1] 1
    foreach keepout $keepouts {
      if {[overlap $box $keepout] > 0} {
        lappend problems "row [$row getName] enters a halo"
        break
      }
    }
  }

  # Global placement leaves cells off the rows, and in the halos, until the
  # cells are legalized, so cells are held out of the halos only then.
  set off_row 0
  foreach inst $cells {
    set cell [corners [$inst getBBox]]
    if {![dict exists $row_bottoms [lindex $cell 1]]} {
      incr off_row
    }
    foreach keepout $keepouts {
      if {[overlap $cell $keepout] > 0} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  if {$off_row == 0} {
    set problems [concat $problems [lmap name $intruders {string cat $name " inside a halo"}]]
    set summary "no row and [llength $intruders] of [llength $cells] legalized cells inside a macro halo ($halo_source)"
  } else {
    set summary "no row inside a macro halo ($halo_source); cells not legalized ($off_row off the rows), [llength $intruders] in a halo for now"
  }
  verdict keepout $summary $problems

  # Region densities: the band between the macro rows, the channel west of
  # each column and the east column, both rows
  set targets [list band BAND_DENSITY_MAX 70.0 channel CHANNEL_DENSITY_MAX "" east EAST_DENSITY_MAX ""]
  if {[llength $north] == 4 && [llength $south] == 4} {
    set north [lsort -integer -index 0 $north]
    set south [lsort -integer -index 0 $south]
    set band_bottom [tcl::mathfunc::max {*}[lmap item $south {[[$block findInst [lindex $item 1]] getBBox] yMax}]]
    set band_top [tcl::mathfunc::min {*}[lmap item $north {[[$block findInst [lindex $item 1]] getBBox] yMin}]]
    set regions [list band [list [list [$core xMin] $band_bottom [$core xMax] $band_top]]]
    set west [$core xMin]
    set column 0
    foreach item $north {
      set box [[$block findInst [lindex $item 1]] getBBox]
      lappend regions channel$column [list \
        [list $west $band_top [$box xMin] [$core yMax]] \
        [list $west [$core yMin] [$box xMin] $band_bottom]]
      set west [$box xMax]
      incr column
    }
    lappend regions east [list \
      [list $west $band_top [$core xMax] [$core yMax]] \
      [list $west [$core yMin] [$core xMax] $band_bottom]]
    set hard {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend hard [corners [$blockage getBBox]]
      }
    }
    set boxes [lmap inst $cells {corners [$inst getBBox]}]
    foreach {region rectangles} $regions {
      set free 0.0
      set used 0.0
      foreach rectangle $rectangles {
        set free [expr {$free + [overlap $rectangle $rectangle]}]
        foreach keepout [concat $keepouts $hard] {
          set free [expr {$free - [overlap $rectangle $keepout]}]
        }
        foreach box $boxes {
          set used [expr {$used + [overlap $rectangle $box]}]
        }
      }
      set kind [regsub {[0-9]+$} $region {}]
      set density($region) [expr {$free > 0 ? 100.0 * $used / $free : 100.0}]
      lappend density_of($kind) [format "%.1f%%" $density($region)]
    }
    foreach {kind variable default} $targets {
      set target $default
      if {[info exists ::env($variable)]} {
        set target $::env($variable)
      }
      set label [dict get {band band channel "channels 0 to 3" east "east column"} $kind]
      set summary "$label [join $density_of($kind) { }] of the free area"
      if {$kind eq "band"} {
        append summary [format " (%.1f um tall)" [expr {($band_top - $band_bottom) / $dbu}]]
      }
      if {$target eq ""} {
        puts "check_placement: note ${kind}_density: $summary, not held: $variable is not set"
        continue
      }
      set problems {}
      foreach value $density_of($kind) {
        if {[string trimright $value %] > $target} {
          lappend problems "$value is over the target of $target%"
        }
      }
      verdict ${kind}_density "$summary, target at most $target% ($variable)" $problems
    }
  } else {
    verdict band_density "no band" [list "the macro rows are not in place"]
  }

  # Pin sides
  set wrong {}
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match s_axis_* $name]} {
      set side west
    } elseif {[string match m_axis_* $name]} {
      set side east
    } elseif {[regexp {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|s_axil_.*|scan_.*)$} $name]} {
      set side south
    } else {
      lappend wrong "$name has no side"
      continue
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      set box [$bpin getBBox]
      if {[$box xMin] == [$die xMin]} {
        lappend placed west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend placed east
      } elseif {[$box yMin] == [$die yMin]} {
        lappend placed south
      } elseif {[$box yMax] == [$die yMax]} {
        lappend placed north
      } else {
        lappend placed inside
      }
    }
    if {[llength $placed] == 0} {
      lappend wrong "$name is not placed"
    } elseif {[lsort -unique $placed] ne $side} {
      lappend wrong "$name on [join [lsort -unique $placed] /], expected $side"
    }
    incr pins
  }
  verdict pin_sides "$pins signal pins, [llength $wrong] misplaced (s_axis_* west, m_axis_* east, clocks, resets, s_axil_* and scan_* south)" $wrong

  # Scan chains from scan_in to scan_out
  set sync_pattern {reset_sync\\?[./]stage[0-9]}
  array set root_of_net {}
  set problems {}
  set chained 0
  array set in_chain {}
  set lengths {}
  set core_lengths {}
  set cfg_lengths {}
  set chain_ends {}
  for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "scan_in\[$index\] missing or unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $index after $length flip-flops reaches [llength $loads] scan pins"
        break
      }
      set load [lindex $loads 0]
      if {[string match scan_out* $load]} {
        set end $load
        break
      }
      if {[info exists in_chain($load)]} {
        lappend problems "chain $index loops at [$load getName]"
        break
      }
      set in_chain($load) $index
      incr length
      lappend clocks [clock_root [[$load findITerm CLK] getNet]]
      set last $load
      set net [[$load findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $index stops at [$load getName]"
        break
      }
    }
    if {$end eq ""} {
      continue
    }
    if {$length == 0} {
      lappend problems "chain $index holds no flip-flop"
      continue
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends on $end"
    }
    if {[regexp $sync_pattern [$last getName]]} {
      lappend problems "chain $index ends on synchronizer [$last getName]"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      lappend problems "chain $index mixes clocks $clocks"
    } elseif {$clocks eq "core_clk"} {
      lappend core_lengths $length
    } elseif {$clocks eq "cfg_clk"} {
      lappend cfg_lengths $length
    } else {
      lappend problems "chain $index is on $clocks"
    }
    lappend lengths "$index:$clocks:$length"
    incr chained $length
    lappend chain_ends [$last getName]
  }

  # Full scan: every flip-flop but the synchronizers is on a chain
  set left_out {}
  set synchronizers 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      continue
    }
    if {[regexp $sync_pattern [$inst getName]]} {
      incr synchronizers
      if {[info exists in_chain($inst)]} {
        lappend problems "synchronizer [$inst getName] is on chain $in_chain($inst)"
      }
    } elseif {[regexp {^spare_g[0-9]+_dff$} [$inst getName]]} {
      # Judged with the spare groups below
      continue
    } elseif {![info exists in_chain($inst)]} {
      lappend left_out [$inst getName]
    }
  }
  if {[llength $left_out] > 0} {
    lappend problems "[llength $left_out] flip-flops on no chain, such as [join [lrange $left_out 0 2] {, }]"
  }
  if {$synchronizers == 0} {
    lappend problems "no synchronizer flip-flop matches $sync_pattern"
  }
  if {[llength $core_lengths] != 15 || [llength $cfg_lengths] != 1} {
    lappend problems "[llength $core_lengths] core_clk and [llength $cfg_lengths] cfg_clk chains, expected 15 and 1"
  } else {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest - $shortest > 1} {
      lappend problems "core_clk chains from $shortest to $longest flip-flops"
    }
    if {[lindex $cfg_lengths 0] > $longest} {
      lappend problems "cfg_clk chain of [lindex $cfg_lengths 0] is longer than the core_clk chains"
    }
  }
  puts "check_placement: chains [join $lengths { }]"
  verdict scan_chains "$chained flip-flops in [llength $lengths] chains, $synchronizers synchronizer flip-flops outside (16 chains, 15 on core_clk within one flip-flop of each other, one on cfg_clk no longer than them)" $problems

  # Chain list of the shift simulation, where given
  if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set file [open $::env(SCAN_CHAINS_FILE)]
    set listed {}
    foreach line [split [read $file] "\n"] {
      if {[regexp {^([0-9]+) (\S+) ([0-9]+)} $line -> index clock length]} {
        lappend listed "$index:$clock:$length"
      }
    }
    close $file
    set problems {}
    if {$listed ne $lengths} {
      lappend problems "it lists [join $listed { }]"
    }
    verdict chain_list "$::env(SCAN_CHAINS_FILE) matches the chains" $problems
  }

  # Test enables of scan flip-flops and clock gates
  set gates 0
  set scan_flops 0
  set off {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|ICG)} $master] || [regexp {^spare_g[0-9]+_dff$} [$inst getName]]} {
      continue
    }
    if {[regexp {^ICG} $master]} {
      incr gates
    } else {
      incr scan_flops
    }
    if {[driver_through_buffers [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend off [$inst getName]
    }
  }
  verdict scan_enable "$gates clock gates and $scan_flops scan flip-flops, [llength $off] with SE off scan_en" [lmap name $off {string cat $name " SE off scan_en"}]

  # Egress enables (flow/clock_gates.tcl): every gate whose flip-flops are mostly the egress places' takes its enable
  # from an AO21 whose A1 is m_axis_tready through buffers alone, so that the ready passes one cell to the gate.
  source [file join [file dirname [file normalize [info script]]] clock_gate_limits.tcl]
  set egress_gates 0
  set deep {}
  foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm GCLK] getNet]
    if {$clock eq "NULL"} {
      continue
    }
    set sinks 0
    set egress 0
    foreach iterm [$clock getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
        if {[regexp $egress_pattern [[$iterm getInst] getName]]} {
          incr egress
        }
      }
    }
    if {$egress * 2 <= $sinks} {
      continue
    }
    incr egress_gates
    set driver [driver_through_buffers [[$inst findITerm ENA] getNet]]
    set cell [expr {[regexp {^(.*)/Y$} $driver -> name] ? [$block findInst $name] : "NULL"}]
    if {$cell eq "NULL" || ![string match AO21* [[$cell getMaster] getName]]} {
      lappend deep "[$inst getName] enable from $driver"
    } elseif {[driver_through_buffers [[$cell findITerm A1] getNet]] ne "m_axis_tready"} {
      lappend deep "[$inst getName] enable from [$cell getName], whose A1 is not m_axis_tready"
    }
  }
  if {$egress_gates == 0} {
    lappend deep "no clock gate of the egress places"
  }
  verdict egress_enables "$egress_gates egress clock gates, [llength $deep] whose enable is not an AO21 of m_axis_tready" $deep

  # Spare groups (flow/spares.tcl): every group whole, every input tied low but the flip-flop's clock, which is on its
  # domain's clock network with no clock gate above it, the flip-flop on no chain and its output on no net, dont_touch
  # on the gates and ties and not on the flip-flop; and every other flip-flop within 30 um (Manhattan, to the farthest
  # point of the group's cells) of a whole group
  set spare_cells {dff SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 inv0 INVx1 inv1 INVx1 aoi AOI22x1
    oai OAI22x1 xor XOR2x1 buf BUFx4 tie0 TIELOx1 tie1 TIELOx1}
  set spare_reach_um 30.0
  set problems {}
  set groups [dict create]
  foreach inst $cells {
    # A spare flip-flop's clock buffer, added at the tree stage (flow/cts.tcl), is no spare cell
    if {[regexp {^spare_g([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind] && $kind ne "clock"} {
      dict set groups $group $kind $inst
    }
  }
  set expected $::env(SPARE_GROUPS)
  set whole {}
  set spare_area 0.0
  set cfg_groups 0
  dict for {group members} $groups {
    set name spare_g$group
    set missing {}
    foreach {kind cell} $spare_cells {
      if {![dict exists $members $kind]} {
        if {$kind ne "tie1"} {
          lappend missing $kind
        }
      } elseif {![string match ${cell}_ASAP7_75t_* [[[dict get $members $kind] getMaster] getName]]} {
        lappend problems "$name $kind is [[[dict get $members $kind] getMaster] getName], not $cell"
      }
    }
    if {[llength $missing] > 0} {
      lappend problems "$name lacks [join $missing {, }]"
      continue
    }
    set fault 0
    dict for {kind inst} $members {
      set spare_area [expr {$spare_area + [area [$inst getBBox]] / ($dbu * $dbu)}]
      if {[$inst isDoNotTouch] != ($kind ne "dff")} {
        lappend problems "[$inst getName] has dont_touch [$inst isDoNotTouch]"
        set fault 1
      }
      if {[string match tie* $kind]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ($kind eq "dff" && $pin eq "CLK")} {
          continue
        }
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
          lappend problems "[$inst getName]/$pin is not tied low"
          set fault 1
        }
      }
    }
    set dff [dict get $members dff]
    if {[info exists in_chain($dff)]} {
      lappend problems "[$dff getName] is on chain $in_chain($dff)"
      set fault 1
    }
    if {[[$dff findITerm QN] getNet] ne "NULL"} {
      lappend problems "[$dff getName]/QN is on the net [[[$dff findITerm QN] getNet] getName]"
      set fault 1
    }
    # Clock: through buffers alone to a clock port
    set clock_net [[$dff findITerm CLK] getNet]
    set domain ""
    while {$clock_net ne "NULL"} {
      set bterms [$clock_net getBTerms]
      if {[llength $bterms] > 0} {
        set domain [[lindex $bterms 0] getName]
        break
      }
      set driver [$clock_net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set clock_net [[[$driver getInst] findITerm A] getNet]
    }
    if {$domain ni {core_clk cfg_clk}} {
      lappend problems "[$dff getName] is not clocked from a clock port through buffers alone"
      set fault 1
    } elseif {$domain eq "cfg_clk"} {
      incr cfg_groups
    }
    if {!$fault} {
      set x0 ""
      dict for {kind inst} $members {
        set box [$inst getBBox]
        if {$x0 eq ""} {
          lassign [corners $box] x0 y0 x1 y1
        } else {
          set x0 [expr {min($x0, [$box xMin])}]
          set y0 [expr {min($y0, [$box yMin])}]
          set x1 [expr {max($x1, [$box xMax])}]
          set y1 [expr {max($y1, [$box yMax])}]
        }
      }
      lappend whole [list $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $whole] != $expected} {
    lappend problems "[llength $whole] whole groups of [dict size $groups] found, $expected expected (SPARE_GROUPS)"
  }
  if {$cfg_groups == 0} {
    lappend problems "no group on cfg_clk"
  }
  set worst 0
  set worst_flop ""
  set far {}
  foreach inst $cells {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    lassign [corners [$inst getBBox]] fx0 fy0 fx1 fy1
    set x [expr {($fx0 + $fx1) / 2}]
    set y [expr {($fy0 + $fy1) / 2}]
    set nearest ""
    foreach box $whole {
      lassign $box x0 y0 x1 y1
      set distance [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      break
    }
    set nearest [expr {double($nearest) / $dbu}]
    if {$nearest > $worst} {
      set worst $nearest
      set worst_flop [$inst getName]
    }
    if {$nearest > $spare_reach_um} {
      lappend far [format "%s %.1f um from a whole group" [$inst getName] $nearest]
    }
  }
  if {[llength $far] > 0} {
    lappend problems "[llength $far] flip-flops farther than $spare_reach_um um from a whole group"
    set problems [concat $problems $far]
  }
  verdict spares [format "%d whole groups of %d expected (%d on cfg_clk), %.1f um2; farthest flip-flop %.1f um from a\
    whole group (%s), at most %.0f um" [llength $whole] $expected $cfg_groups $spare_area $worst $worst_flop \
    $spare_reach_um] $problems

  # Routing layers: signals and supplies on M7 at most
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set setting [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set above {}
  if {$setting eq "NULL" || [$setting getRoutingLevel] == 0} {
    lappend above "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is no routing layer"
  } elseif {[$setting getRoutingLevel] > $top_level} {
    lappend above "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
  }
  # set_routing_layers, or the placer's own default, stores the layers in the database
  set stored "not set"
  if {[$block getMaxRoutingLayer] > 0} {
    set stored "signals to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
    if {[$block getMaxRoutingLayer] > $top_level} {
      lappend above "the database routes signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
    }
  }
  if {[$block getMaxLayerForClock] > $top_level} {
    lappend above "the database routes clocks up to [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$sbox getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
          lappend above "[$net getName] strap on [$layer getName]"
          break
        }
      }
    }
  }
  verdict routing_layers "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), database layers $stored (signals, pins and straps on M7 at most)" $above
} message]} {
  verdict run "the check could not run" [list $message]
}

puts "check_placement: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
