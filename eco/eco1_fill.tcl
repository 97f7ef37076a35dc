# ECO 1, fill: the release's fillers back where no new cell stands, and new fillers only in the gaps left

set start [clock seconds]
set results $::env(ECO1_RESULTS)
read_db $results/$::env(ECO1_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Places of the cells that the ECO added, by row
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || $name eq {egress.fault_seen$_DFFE_PP_}} {
    set box [$inst getBBox]
    dict lappend added [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Fillers of the release
set file [open $results/eco1_fillers.txt]
set restored 0
set displaced {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line name master_name x y orient status
  set master [$db findMaster $master_name]
  set covered 0
  if {[dict exists $added $y]} {
    foreach span [dict get $added $y] {
      if {$x < [lindex $span 1] && $x + [$master getWidth] > [lindex $span 0]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
close $file
puts "eco1_fill: $restored fillers put back, [llength $displaced] displaced by new cells"

# Gaps
set before [llength [$block getInsts]]
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set filled [expr {[llength [$block getInsts]] - $before}]
puts "eco1_fill: $filled new fillers in the gaps"

global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "eco1_fill: $open supply pins on no net"
}
check_placement -verbose

set file [open $results/eco1_displaced.txt w]
puts $file [join $displaced \n]
close $file
write_db $results/6_final.odb
write_def $results/6_final.def
puts "eco1_fill: [expr {[clock seconds] - $start}] s"
