# ECO 1, edits: the chunk fault flag on the routed and filled block of release 1.0

set start [clock seconds]
set results $::env(ECO1_RESULTS)
read_db $::env(ECO1_BASE)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every net whose connections change, for the route
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc micron {value} {
  expr {double($value) / $::dbu}
}

# Cells as routed
array set release {}
foreach inst [$block getInsts] {
  set release([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Fillers out, kept in a list so that those that no new cell covers go back as they were
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
set file [open $results/eco1_fillers.txt w]
puts $file [join $fillers \n]
close $file
puts "eco1: [llength $fillers] fillers removed for the edits"

# Registers by their RTL names
# Instance names carry escaped brackets and the cell suffix of synthesis, as in
# egress.output_beat\[611\]$_DFFE_PP_.
array set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name "" name
    set registers($name) $inst
  }
}
proc register {name} {
  if {![info exists ::registers($name)]} {
    error "eco1: no register $name in the routed block"
  }
  return $::registers($name)
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is on no net"
  }
  return $net
}

# Inputs of the flag: QN of the output register's fault, first and last bits
set fault_bits {130 131 290 291 450 451 610 611}
set inputs {}
foreach bit [concat $fault_bits 132 640] {
  dict set inputs $bit [register "egress.output_beat\[$bit\]"]
}

# Tie cell of the port
set port [$block findBTerm {m_axis_tdata[613]}]
set port_net [$port getNet]
set ties {}
foreach iterm [$port_net getITerms] {
  lappend ties [$iterm getInst]
}
if {[llength $ties] != 1 || ![string match TIELO* [[[lindex $ties 0] getMaster] getName]]} {
  error "eco1: m_axis_tdata\[613\] is not driven by one tie cell alone"
}
set tie [lindex $ties 0]
set tie_name [$tie getName]
puts "eco1: tie cell $tie_name ([[$tie getMaster] getName]) removed from m_axis_tdata\[613\]"
odb::dbInst_destroy $tie
touch $port_net

# New cells
# The flip-flop takes the name that synthesis of the patched RTL gives the register, for the equivalence check.
set flop_name {egress.fault_seen$_DFFE_PP_}
set cells {
  flop        SDFHx1_ASAP7_75t_L
  no_fault_01 AND4x1_ASAP7_75t_L
  no_fault_23 AND4x1_ASAP7_75t_L
  first       INVx1_ASAP7_75t_L
  keep_n      OR2x2_ASAP7_75t_L
  clean       AND3x1_ASAP7_75t_L
  faults      INVx1_ASAP7_75t_L
  flag        NOR2x1_ASAP7_75t_L
  output      BUFx2_ASAP7_75t_L
}
array set new {}
foreach {role master_name} $cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no cell $master_name"
  }
  set name [expr {$role eq "flop" ? $flop_name : "eco1_${role}_cell"}]
  set new($role) [odb::dbInst_create $block $master $name]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}
proc join_net {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

# Logic
# SDFHx1 has only QN, so the cone reads the inverted register bits:
#   clean = no fault in rows 0 to 3 and (fault_seen clear or first row) = ~chunk_faults
#   D of fault_seen = chunk_faults, and the flag = tlast & chunk_faults
set fault_seen_n [new_net eco1_fault_seen_n]
set first_row [new_net eco1_first_row]
set keep_n [new_net eco1_keep_n]
set no_fault_01 [new_net eco1_no_fault_01]
set no_fault_23 [new_net eco1_no_fault_23]
set clean [new_net eco1_clean]
set chunk_faults [new_net eco1_chunk_faults]
set flag [new_net eco1_flag]

foreach bit [lrange $fault_bits 0 3] pin {A B C D} {
  join_net $new(no_fault_01) $pin [pin_net [dict get $inputs $bit] QN]
}
foreach bit [lrange $fault_bits 4 7] pin {A B C D} {
  join_net $new(no_fault_23) $pin [pin_net [dict get $inputs $bit] QN]
}
join_net $new(no_fault_01) Y $no_fault_01
join_net $new(no_fault_23) Y $no_fault_23
join_net $new(first) A [pin_net [dict get $inputs 132] QN]
join_net $new(first) Y $first_row
join_net $new(keep_n) A $fault_seen_n
join_net $new(keep_n) B $first_row
join_net $new(keep_n) Y $keep_n
join_net $new(clean) A $no_fault_01
join_net $new(clean) B $no_fault_23
join_net $new(clean) C $keep_n
join_net $new(clean) Y $clean
join_net $new(faults) A $clean
join_net $new(faults) Y $chunk_faults
join_net $new(flag) A [pin_net [dict get $inputs 640] QN]
join_net $new(flag) B $clean
join_net $new(flag) Y $flag
join_net $new(output) A $flag
join_net $new(output) Y $port_net
join_net $new(flop) D $chunk_faults
join_net $new(flop) QN $fault_seen_n

# Places
# Each cell goes to the mean of the pins that it connects, the new ones included, a few rounds over, and
# the output buffer goes to the port as on every other output. Legalization then finds the sites.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set centre {0 0}
foreach bit [dict keys $inputs] {
  lassign [pin_point [[dict get $inputs $bit] findITerm QN]] x y
  set centre [list [expr {[lindex $centre 0] + $x / 10}] [expr {[lindex $centre 1] + $y / 10}]]
}
foreach role [array names new] {
  $new($role) setLocation {*}$centre
}
for {set round 0} {$round < 8} {incr round} {
  foreach {role master_name} $cells {
    if {$role eq "output"} {
      lassign $port_point x y
      $new($role) setLocation [expr {$x - [[$new($role) getMaster] getWidth]}] $y
      continue
    }
    set points {}
    foreach iterm [$new($role) getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $new($role)} {
          lappend points [pin_point $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points $port_point
      }
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / [llength $points]}]
      set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    $new($role) setLocation $x $y
  }
}

# Clock
# The register loads with the output register, so it takes the gated clock of the output-register flip-flop
# nearest to it. Its clock gate's enable is that register's load enable.
lassign [$new(flop) getLocation] flop_x flop_y
set nearest ""
set nearest_distance inf
foreach name [array names registers egress.output_beat*] {
  lassign [$registers($name) getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < $nearest_distance} {
    set nearest $registers($name)
    set nearest_distance $distance
  }
}
set clock_net [pin_net $nearest CLK]
join_net $new(flop) CLK $clock_net
puts [format "eco1: %s clocked by %s, the clock net of %s %.1f um away" $flop_name [$clock_net getName] \
  [$nearest getName] [micron $nearest_distance]]

# Legalization of the new cells alone
foreach inst [$block getInsts] {
  set status([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach role [array names new] {
  $new($role) setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus $status([$inst getName])
}
foreach role [array names new] {
  $new($role) setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists release($name)] && [lrange $release($name) 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco1: legalization moved $moved cells of the release"
}
foreach {role master_name} $cells {
  lassign [$new($role) getLocation] x y
  puts [format "eco1: %-24s %-20s at (%.3f, %.3f)" [$new($role) getName] $master_name [micron $x] [micron $y]]
}

# Scan chains, traced from each scan_out back to its scan_in through buffers and inverters
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set chains {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set members {}
  while {1} {
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "eco1: chain $index stops at net [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set members [linsert $members 0 $inst]
      set net [pin_net $inst SI]
    } else {
      set net [pin_net $inst A]
    }
  }
  lappend chains $members
}

# The chain takes the flip-flop ahead of its member nearest to the new one, among the core chains of the
# shortest length, so that the core chains stay within one flip-flop of each other.
set file [open $::env(ECO1_BASE)/scan_chains.txt]
set chain_lines [split [string trim [read $file]] \n]
close $file
set shortest inf
foreach line [lrange $chain_lines 1 end] {
  if {[lindex $line 1] eq "core_clk"} {
    set shortest [expr {min($shortest, [lindex $line 2])}]
  }
}
lassign [$new(flop) getLocation] flop_x flop_y
set chosen ""
set chosen_distance inf
foreach line [lrange $chain_lines 1 end] {
  set index [lindex $line 0]
  if {[lindex $line 1] ne "core_clk" || [lindex $line 2] != $shortest} {
    continue
  }
  if {[llength [lindex $chains $index]] != [lindex $line 2]} {
    error "eco1: chain $index traces [llength [lindex $chains $index]] flip-flops, the list says [lindex $line 2]"
  }
  foreach member [lindex $chains $index] {
    lassign [$member getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $chosen_distance} {
      set chosen [list $index $member]
      set chosen_distance $distance
    }
  }
}
lassign $chosen chain next
set link [pin_net $next SI]
[$next findITerm SI] disconnect
touch $link
join_net $new(flop) SI $link
join_net $next SI $fault_seen_n
join_net $new(flop) SE [pin_net $next SE]
puts [format "eco1: %s stitched into chain %d ahead of %s, %.1f um away" $flop_name $chain [$next getName] \
  [micron $chosen_distance]]

# Chain list of the ECO
set file [open $results/scan_chains.txt w]
puts $file [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
  if {[lindex $line 0] == $chain} {
    set line [lreplace $line 2 2 [expr {[lindex $line 2] + 1}]]
    if {[lindex [lindex $chains $chain] 0] eq $next} {
      set line [lreplace $line 5 5 $flop_name]
    }
  }
  puts $file [join $line " "]
}
close $file

# Supplies
global_connect
foreach role [array names new] {
  foreach iterm [$new($role) getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco1: [$new($role) getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Outputs
set file [open $results/eco1_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $results/eco1_removed.txt w]
puts $file $tie_name
close $file
write_db $results/eco1_1_edit.odb
puts "eco1: [llength [array names new]] cells added, 1 removed, [dict size $touched] nets touched,\
  [expr {[clock seconds] - $start}] s"
