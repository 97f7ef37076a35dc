# Clock drivers whose clock pins are slower than a limit, and the split of a leaf buffer, for the tree and the
# global route

proc slow_clock_drivers {limit {sinks_only 0}} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]] || (!$sinks_only && [string match ICG* [$master getName]])} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$inst getName] is clocked from a port without a buffer"
    }
    if {[get_property $pin slew_max] > $limit} {
      dict incr drivers [$driver getInst]
    }
  }
  return $drivers
}

# Split of a leaf buffer: the far half of its clock pins, cut at the median of its longer side, moves to a copy
# placed at their centroid
proc split_leaf {driver {suffix split}} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set name "[$driver getName]_$suffix[incr ::leaf_splits]"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_clk]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
}

set leaf_splits 0
