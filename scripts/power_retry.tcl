foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ivh

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  set parasitics "no parasitics"
}

# ACTIVITY
# The dump covers the measured window alone. Pins on a free-running clock net take the SDC's
# clock, which the bench runs at the same period.
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# POWER BY INSTANCE
set scene [sta::cmd_scene]
array set origins {}
set pins 0
set unannotated {}
set replay_mw 0.0
set replay_count 0
set link_mw 0.0
set link_count 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {$cell eq "fakeregfile_128x64"} {
    set replay_mw [expr {$replay_mw + 1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
    incr replay_count
  } elseif {$cell eq "fakeregfile_64x64"} {
    set link_mw [expr {$link_mw + 1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
    incr link_count
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ni {vcd clock constant}} {
      lappend unannotated $pin
    }
    if {[info exists origins($origin)]} {
      incr origins($origin)
    } else {
      set origins($origin) 1
    }
  }
}

# ANNOTATION
set annotated 0
set breakdown {}
foreach origin [lsort [array names origins]] {
  lappend breakdown "$origin $origins($origin)"
  if {$origin in {vcd clock constant}} {
    incr annotated $origins($origin)
  }
}
set annotated_pct [expr {$pins == 0 ? 0.0 : 100.0 * $annotated / $pins}]

# OpenSTA gives no activity to a net behind a clocked macro output, whatever the dump holds, so
# the SRAM read data is counted apart.
set read_data 0
foreach pin $unannotated {
  foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction==output"] {
    if {[string match fakeregfile_* [get_property [$driver instance] ref_name]]} {
      incr read_data
      break
    }
  }
}

# TABLE
# design_power gives internal, switching, leakage and total for the design, then for the
# sequential, combinational, clock, macro and pad groups.
set power [sta::design_power $scene]
set total_mw [expr {1e3 * [lindex $power 3]}]
set registers_mw [expr {1e3 * [lindex $power 7]}]
set combinational_mw [expr {1e3 * [lindex $power 11]}]
set clock_mw [expr {1e3 * [lindex $power 15]}]
set leakage_mw [expr {1e3 * [lindex $power 2]}]
set grade $::env(GRADE)

# The sign-off adds the specification's own power to each SRAM on top of its typical view, so
# the table gives the shares both ways.
set replay_added [expr {$replay_mw + $replay_count * $::env(REPLAY_MACRO_MW)}]
set link_added [expr {$link_mw + $link_count * $::env(LINK_MACRO_MW)}]
set total_added [expr {$total_mw + $replay_added - $replay_mw + $link_added - $link_mw}]

proc row {grade label milliwatts total_mw added_mw total_added_mw} {
  puts [format "power-retry: %s %-22s %8.3f mW %5.1f%%   %8.3f mW %5.1f%%" $grade $label \
    $milliwatts [expr {100.0 * $milliwatts / $total_mw}] $added_mw [expr {100.0 * $added_mw / $total_added_mw}]]
}

puts "power-retry: $grade netlist $::env(NETLIST), $parasitics, [file tail $::env(SDC_FILE)] at TT"
if {$total_mw > 0} {
  puts [format "power-retry: %s %-22s %17s   %17s" $grade "" "typical views" \
    "+$::env(REPLAY_MACRO_MW), $::env(LINK_MACRO_MW) mW each"]
  row $grade "total" $total_mw $total_mw $total_added $total_added
  row $grade "replay SRAMs ($replay_count)" $replay_mw $total_mw $replay_added $total_added
  row $grade "link SRAMs ($link_count)" $link_mw $total_mw $link_added $total_added
  row $grade "clock network" $clock_mw $total_mw $clock_mw $total_added
  row $grade "registers" $registers_mw $total_mw $registers_mw $total_added
  row $grade "combinational" $combinational_mw $total_mw $combinational_mw $total_added
  row $grade "leakage, in the above" $leakage_mw $total_mw $leakage_mw $total_added
}
puts "power-retry: $grade the totals and SRAM figures rest on the macros' typical-only views, so they are estimates"
puts [format "power-retry: %s annotated pins %.2f%% of %d (%s), %d of the others on SRAM read data" \
  $grade $annotated_pct $pins [join $breakdown ", "] $read_data]

# CHECKS
set failed 0
if {$replay_count != 4 || $link_count != 4} {
  puts "power-retry: FAIL $grade found $replay_count replay and $link_count link SRAMs, expected 4 and 4"
  set failed 1
}
if {$annotated_pct < $::env(MIN_ANNOTATED_PCT)} {
  puts [format "power-retry: FAIL %s only %.2f%% of pins have activity from the run, under %s%%" \
    $grade $annotated_pct $::env(MIN_ANNOTATED_PCT)]
  set failed 1
}
if {!($total_mw > 0)} {
  puts "power-retry: FAIL $grade total power is not above zero"
  set failed 1
}
exit $failed
