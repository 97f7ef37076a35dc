# Timing of scan_en in one set of constraints: every SE pin of a scan flip-flop and every clock gate's test enable
# is timed from the port, and the setup and hold relationships from the port's launch edge are those expected.
#   CHECK_ODB        database
#   CHECK_SDC        constraints, read as the flow or sign-off reads them
#   CHECK_SETUP_PS   expected setup relationship, capture edge less launch edge, for core_clk and cfg_clk alike
#   CHECK_NAME       name of the constraints in the verdict (shift, flow)
# Spare flip-flops whose SE is tied low are counted apart, and every other SE pin off the scan_en network fails.
# The relationships are read at SS with ideal clocks; the hold relationship expected is 0.

set tolerance_ps 0.5

proc fail {message} {
  puts "scan_enable: $::env(CHECK_NAME): FAIL: $message"
  exit 1
}

foreach name {CHECK_ODB CHECK_SDC CHECK_SETUP_PS CHECK_NAME PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "scan_enable: FAIL: cannot run: $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    fail "cannot run: no file $file"
  }
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour SS]
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
puts "scan_enable: $::env(CHECK_NAME): $::env(CHECK_ODB) with $::env(CHECK_SDC)"

# Test enable pins: SE of every scan flip-flop and clock gate
set pins {}
set tied {}
set off {}
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|ICG)} $master]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  set pin [string map {\\ ""} "[$inst getName]/SE"]
  if {$net eq "NULL"} {
    lappend off $pin
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    if {[regexp {^spare_g[0-9]+_dff$} [$inst getName]]} {
      lappend tied $pin
    } else {
      lappend off $pin
    }
    continue
  }
  lappend pins $pin
}
if {[llength $pins] == 0} {
  fail "cannot run: no SE pin on the scan_en network"
}
if {[llength $off] > 0} {
  fail "[llength $off] SE pins tied or unconnected outside the spare groups, such as [lrange $off 0 2]"
}

# Timed pins: the worst setup path from the port to each
set timed [dict create]
set by_clock [dict create]
foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [string map {\\ ""} [get_full_name [get_property $path_end endpoint]]]
  set clock [get_name [get_property $path_end endpoint_clock]]
  dict set timed $pin $clock
  if {![dict exists $by_clock $clock]} {
    dict set by_clock $clock $pin
  }
}
set untimed {}
foreach pin $pins {
  if {![dict exists $timed $pin]} {
    lappend untimed $pin
  }
}
if {[llength $untimed] > 0} {
  fail "[llength $untimed] of [llength $pins] test enable pins have no timed path from scan_en, such as\
    [lrange $untimed 0 2]"
}

# Relationship: the two clock edges of the report, launch then capture. Names are compared without escapes.
proc relationship {pin delay} {
  sta::redirect_string_begin
  report_checks -from [get_ports scan_en] -to [get_pins -quiet [string map {[ \\[ ] \\]} $pin]] -path_delay $delay \
    -format full
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline {([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 4} {
    fail "cannot read the clock edges of the $delay path to $pin:\n$text"
  }
  return [expr {[lindex $edges 3] - [lindex $edges 1]}]
}
set lines {}
foreach clock {core_clk cfg_clk} {
  if {![dict exists $by_clock $clock]} {
    fail "no test enable pin is timed on $clock"
  }
  set pin [dict get $by_clock $clock]
  set setup [relationship $pin max]
  set hold [relationship $pin min]
  if {abs($setup - $::env(CHECK_SETUP_PS)) > $tolerance_ps} {
    fail [format "setup relationship %.1f ps from scan_en to %s (%s), %.1f ps expected" $setup $pin $clock \
      $::env(CHECK_SETUP_PS)]
  }
  if {abs($hold) > $tolerance_ps} {
    fail [format "hold relationship %.1f ps from scan_en to %s (%s), 0 expected" $hold $pin $clock]
  }
  set count [llength [lsearch -all -exact [dict values $timed] $clock]]
  lappend lines [format "%s %d pins, setup %.1f ps and hold %.1f ps after the launch (%s)" $clock $count $setup \
    $hold $pin]
}
puts [format "scan_enable: %s: PASS: %d test enable pins timed from scan_en (%d spare SE pins tied low); %s" \
  $::env(CHECK_NAME) [llength $pins] [llength $tied] [join $lines "; "]]
