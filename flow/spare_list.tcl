# Spare groups of a database by place and domain, and the farthest flip-flop from a whole group

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Groups
set groups [dict create]
foreach inst [$block getInsts] {
  # A spare flip-flop's clock buffer (flow/cts.tcl) is no spare cell
  if {[regexp {^(spare_g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind] && $kind ne "clock"} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  puts "spare_list: FAIL: no spare group in $::env(SPARE_ODB)"
  exit 1
}

# Clock port above a net, through buffers and clock gates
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
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set report [open $::env(SPARE_REPORT).tmp w]
puts $report "# group domain x0_um y0_um x1_um y1_um cells clock_driver (written by flow/spare_list.tcl from\
[file tail $::env(SPARE_ODB)])"
set boxes {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set x0 ""
  set dff ""
  foreach inst $members {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set dff $inst
    }
  }
  if {$dff eq ""} {
    puts "spare_list: FAIL: $group has no flip-flop"
    exit 1
  }
  set clock_net [[$dff findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  puts $report [format "%s %s %.2f %.2f %.2f %.2f %d %s" $group [clock_port $clock_net] [expr {$x0 / $dbu}] \
    [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [llength $members] \
    [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]]
  lappend boxes [list $x0 $y0 $x1 $y1]
}

# Reach: Manhattan distance from each other flip-flop to the farthest point of its nearest group
set worst 0.0
set worst_flop ""
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach group_box $boxes {
    lassign $group_box x0 y0 x1 y1
    set distance [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest / $dbu > $worst} {
    set worst [expr {$nearest / $dbu}]
    set worst_flop [$inst getName]
  }
}
puts $report [format "# farthest flip-flop from a whole group: %.1f um (%s)" $worst $worst_flop]
close $report
file rename -force $::env(SPARE_REPORT).tmp $::env(SPARE_REPORT)
puts [format "spare_list: %d groups, farthest flip-flop %.1f um from a group (%s)" [dict size $groups] $worst $worst_flop]
