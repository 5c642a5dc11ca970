# LIBRARIES
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# NETLIST AND CONSTRAINTS
# The SDC is read before the parasitics, so that it is seen to stand on the netlist and Liberty alone.
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
puts "handoff-read: sdc $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "handoff-read: spef $::env(SPEF_FILE)"
read_spef $::env(SPEF_FILE)

# CHECKS
set mode $::env(MODE)
set corner $::env(CORNER)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# UNCLOCKED AND UNCONSTRAINED
# check_setup also lists the endpoints that a path delay alone bounds (the chain heads' SI pins in
# func, reached only from scan_in). They have a requirement, so they are counted apart from the
# endpoints that have none.
proc listed {no_clock unconstrained} {
  set pins {}
  foreach error [sta::check_timing_cmd 0 0 0 $no_clock $unconstrained 0 0] {
    lappend pins {*}[lrange $error 1 end]
  }
  return $pins
}

proc untimed {value} {
  return [expr {$value in {INF -INF} || abs($value) >= 1e29}]
}

set unclocked [llength [listed 1 0]]
set unconstrained {}
set bounded 0
foreach name [listed 0 1] {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  if {[untimed [get_property $object slack_max]]} {
    lappend unconstrained $name
  } else {
    incr bounded
  }
}
puts [format "handoff-read: %s %s endpoints: %d unclocked register pins, %d unconstrained endpoints, %d bounded by a path delay only" \
  $mode $corner $unclocked [llength $unconstrained] $bounded]
foreach name [lrange $unconstrained 0 9] {
  puts "handoff-read: unconstrained $name"
}

# CLOCK GATES AND SRAMS IN SHIFT
# Every clock gate must pass a rising scan_clk edge and have its enables checked, and every SRAM
# pin must be timed against scan_clk unless a tie cell holds it.
set untimed_pins {}
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set srams [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]
  foreach cell [concat $gates $srams] {
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction eq "internal" || [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
      set clocks {}
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
      if {$clocks ne ""} {
        set timed [expr {$clocks eq "scan_clk" && ![untimed [get_property $pin arrival_max_rise]]}]
      } elseif {$direction eq "input"} {
        set timed [expr {![untimed [get_property $pin slack_max]] && ![untimed [get_property $pin slack_min]]}]
      } else {
        set timed [expr {![untimed [get_property $pin arrival_max_rise]]}]
      }
      if {!$timed} {
        lappend untimed_pins [get_full_name $pin]
      }
    }
  }
  puts [format "handoff-read: %s %s %d clock gates and %d SRAMs, %d of their pins untimed" \
    $mode $corner [llength $gates] [llength $srams] [llength $untimed_pins]]
  foreach name [lrange $untimed_pins 0 9] {
    puts "handoff-read: untimed $name"
  }
  if {[llength $gates] == 0 || [llength $srams] == 0} {
    lappend untimed_pins "no clock gates or no SRAMs found"
  }
}

# FIGURES
foreach side {max min} name {setup hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "handoff-read: %s %s %s worst %.1f ps, total %.1f ps" $mode $corner $name $slack $tns]
}
foreach side {max min} name {setup hold} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  dict for {clock slack} $worst {
    puts [format "handoff-read: %s %s %s %s %.1f ps" $mode $corner $name $clock $slack]
  }
}
if {$unclocked || [llength $unconstrained] || [llength $untimed_pins]} {
  error "handoff-read: $mode $corner has unclocked registers, unconstrained endpoints or untimed clock gate or SRAM pins"
}
puts "handoff-read: done"
