# Clock insertion delay from each clock port to every clock pin at one corner

set target_ps 350.0
set clocks {core_clk cfg_clk}

# A tree is taken as built when the first net that branches below the port
# drives no more pins than a leaf of a tree would.
set branch_fanout_max 100

proc fail {message} {
  puts "clock_latency: $::env(CHECK_CORNER): FAIL: $message"
  exit 1
}

# Clock pins reached from a net, through buffers, inverters and clock gates
proc clock_network {net} {
  set sinks {}
  set buffers 0
  set widest 0
  set widest_net ""
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      incr loads
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        incr buffers
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        lappend sinks "[$inst getName]/$pin"
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend sinks "[$inst getName]/$pin"
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  return [list $sinks $buffers $widest $widest_net]
}

# First net below the port that drives more than one pin, past single buffers
proc first_branch {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return [list $net [llength $loads]]
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list $net 1]
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      return [list $net 1]
    }
    set net $output
  }
}

foreach name {CHECK_ODB CHECK_CORNER CHECK_SDC CHECK_WORK PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "clock_latency: FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF TT}} {
  fail "unknown corner $corner"
}
if {![file exists $::env(CHECK_ODB)]} {
  fail "cannot run: no database $::env(CHECK_ODB)"
}

# Libraries of the corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "clock_latency: $corner: $::env(CHECK_ODB)"

# Ideal clocks cannot be judged
set networks [dict create]
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "cannot run: no clock port $clock"
  }
  lassign [clock_network [$port getNet]] sinks buffers widest widest_net
  lassign [first_branch [$port getNet]] branch branch_fanout
  if {$buffers == 0 || $branch_fanout > $branch_fanout_max} {
    fail "cannot judge: no clock tree is built ($clock: [llength $sinks] clock pins, $buffers buffers, net [$branch getName] drives $branch_fanout pins)"
  }
  dict set networks $clock $sinks
  puts "clock_latency: $corner: $clock: [llength $sinks] clock pins, $buffers buffers and inverters, at most $widest pins on a net"
}

# Parasitics: extracted where the database is routed, else estimated as the flow does
set routed [expr {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"}]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(CHECK_WORK)/$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}
puts "clock_latency: $corner: parasitics $parasitics"

# Latest rising arrival at each clock pin, counted from the port
# The SDC's driving cell on the clock port counts in, since it stands for the top's last clock buffer.
set misses 0
set summary {}
foreach clock $clocks {
  set port_arrival [get_property [sta::get_port_pin [get_ports $clock]] arrival_max_rise]
  set latest -1.0
  set earliest 1e9
  set latest_pin ""
  set over 0
  foreach name [dict get $networks $clock] {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fail "cannot judge: no arrival of $clock at $name"
    }
    set latency [expr {$arrival - $port_arrival}]
    if {$latency > $latest} {
      set latest $latency
      set latest_pin $name
    }
    set earliest [expr {min($earliest, $latency)}]
    if {$latency > $target_ps} {
      incr over
    }
  }
  set line [format "%s %.1f to %.1f ps, latest at %s" $clock $earliest $latest [string map {\\ {}} $latest_pin]]
  if {$over > 0} {
    append line ", $over of them over $target_ps ps"
    incr misses
  }
  lappend summary $line
  puts "clock_latency: $corner: $line"
}

if {$misses > 0} {
  puts "clock_latency: $corner: FAIL: insertion delay over the specification's $target_ps ps"
  exit 1
}
puts "clock_latency: $corner: PASS: every clock pin within the specification's $target_ps ps"
