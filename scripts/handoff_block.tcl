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
puts "handoff-read: done"
