# Scan flip-flop swap and test-enable hookup on the floorplanned database

# Each flip-flop is rebuilt, so timing exceptions already read that name its
# pins lose them, and write_sdc then writes them without targets. Read the
# SDC after this script.

namespace eval scan_swap {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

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

  # Port of the test enable
  set scan_en_port [$block findBTerm scan_en]
  if {$scan_en_port eq "NULL"} {
    error "scan_swap: no port scan_en"
  }
  set scan_en [$scan_en_port getNet]
  if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
  }

  # Synchronizer flip-flops stay out of the chains
  set sync_pattern {reset_sync\\?[./]stage[0-9]}
  set synchronizers {}

  # Plain flip-flops to scan flip-flops
  set swapped 0
  set already 0
  array unset by_master
  array set by_master {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$} $master]} {
      incr already
      continue
    }
    if {![regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master]} {
      continue
    }
    if {[regexp $sync_pattern $name]} {
      lappend synchronizers $name
      continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
      error "scan_swap: $name is a $master, which has no scan flip-flop"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
      error "scan_swap: SDFHx${drive}_ASAP7_75t_${flavour} is not loaded"
    }

    # dbInst swapMaster refuses a master with more pins (ODB-0045), so we
    # rebuild the instance under its own name with the same connections.
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net [$iterm getModNet] [$iterm isSpecial]
      }
    }
    set module [$inst getModule]
    set group [$inst getGroup]
    set region [$inst getRegion]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
    foreach {pin net mod_net special} $pins {
      set iterm [$scan_inst findITerm $pin]
      if {$mod_net ne "NULL"} {
        $iterm connect $net $mod_net
      } else {
        $iterm connect $net
      }
      if {$special} {
        $iterm setSpecial
      }
    }
    [$scan_inst findITerm SE] connect $scan_en
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$region ne "NULL"} {
      $region addInst $scan_inst
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
    incr by_master(SDFHx$drive)
  }

  if {[llength $synchronizers] == 0} {
    error "scan_swap: no synchronizer flip-flop matches $sync_pattern"
  }

  # Test enable of every scan flip-flop
  set se_on_scan_en 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL"} {
      $se connect $scan_en
    }
    if {[driving_port [$se getNet]] ne "scan_en"} {
      error "scan_swap: SE of [$inst getName] is not on scan_en"
    }
    incr se_on_scan_en
  }

  # Test enable of every clock gate
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gates_reconnected 0
  set ties_removed 0
  foreach inst $gates {
    set se [$inst findITerm SE]
    set old [$se getNet]
    if {$old ne "NULL" && [driving_port $old] eq "scan_en"} {
      continue
    }
    if {$old ne "NULL"} {
      $se disconnect
      incr ties_removed [remove_dead_driver $old]
    }
    $se connect $scan_en
    incr gates_reconnected
  }

  # Summary
  set sizes {}
  foreach master [lsort [array names by_master]] {
    lappend sizes "$master $by_master($master)"
  }
  puts "scan_swap: $swapped flip-flops to SDFH ([join $sizes {, }]), $already already scan"
  puts "scan_swap: [llength $synchronizers] synchronizer flip-flops kept out: [join [lsort $synchronizers] { }]"
  puts "scan_swap: SE on scan_en: $se_on_scan_en scan flip-flops"
  puts "scan_swap: clock gates: [llength $gates], test enable reconnected to scan_en: $gates_reconnected, tie cells removed: $ties_removed"
}
