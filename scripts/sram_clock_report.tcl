set corner [string tolower $::env(CORNER)]
set offset_limit 40.0
set slew_limits {ss 227.0 tt 60.0}
set offset_corners {ss ff}

proc unreadable_checks {corner} {
  global offset_limit slew_limits offset_corners
  if {[dict exists $slew_limits $corner]} {
    puts [format "CHECK sram-clock-slew-%s unreadable %.0f FAIL" $corner [dict get $slew_limits $corner]]
  }
  if {$corner in $offset_corners} {
    puts [format "CHECK sram-clock-offset-%s unreadable %.0f FAIL" $corner $offset_limit]
  }
}

if {$corner ni {ss tt ff}} {
  puts "sram-clock: corner '$::env(CORNER)' is not ss, tt or ff"
  exit 1
}
if {![file isfile $::env(INPUT_DB)]} {
  puts "sram-clock: database '$::env(INPUT_DB)' not found"
  unreadable_checks $corner
  exit 1
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && ![file isfile $::env(SPEF)]} {
  puts "sram-clock: parasitics '$::env(SPEF)' not found"
  unreadable_checks $corner
  exit 1
}
source flow/setup.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/ivh_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "sram-clock: corner $corner, parasitics $parasitics"

# LAUNCH FLOPS
# The walk is the one the clock stage uses to choose each SRAM port's leaf. It stops at SRAMs as
# well, because an SRAM output is launched by its own clock pin and is no path to a flop.
proc launch_flops {iterm} {
  set flops {}
  set frontier [list [$iterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net == "NULL" || [lsearch -exact $seen $net] >= 0} continue
      lappend seen $net
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$inst findITerm CLK] != "NULL"} {
        if {![string match ICG* [$master getName]] && [lsearch -exact $flops $inst] < 0} {
          lappend flops $inst
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $flops
}

proc readable {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# SRAM CLOCK PINS
set port_inputs {rclk {^(ren_in|raddr_in)} wclk {^(wen_in|waddr_in|wdata_in)}}
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    if {[$inst findITerm $pin] != "NULL"} {
      lappend clock_pins [list $inst $pin]
    }
  }
}
if {[llength $clock_pins] != 16} {
  puts "sram-clock: [llength $clock_pins] SRAM clock pins found, not 16"
  unreadable_checks $corner
  exit 1
}

# ARRIVALS AND SLEWS
# Arrivals are the late rising ones, as for the tree's skew. Only launch flops on the pin's own
# clock count, since a flop of the other domain reaches the port through a crossing.
puts [format "%-54s %-5s %8s %8s %8s %9s %9s %7s %5s" \
  "sram-clock: pin" clock arrival "flop min" "flop max" "to max" "to min" slew flops]
set worst_slew -1.0
set worst_offset -1.0
set slew_unreadable 0
set offset_unreadable 0
foreach entry $clock_pins {
  lassign $entry inst pin
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  set pin_name [get_full_name $sta_pin]
  set clock_names [lmap clock [get_property $sta_pin clocks] {get_name $clock}]
  set clock_name [expr {[llength $clock_names] == 1 ? [lindex $clock_names 0] : "none"}]
  set arrival [get_property $sta_pin arrival_max_rise]
  set slew [get_property $sta_pin slew_max_rise]

  set flops {}
  foreach iterm [$inst getITerms] {
    if {![regexp [dict get $port_inputs $pin] [[$iterm getMTerm] getName]]} continue
    foreach flop [launch_flops $iterm] {
      if {[lsearch -exact $flops $flop] < 0} {
        lappend flops $flop
      }
    }
  }
  set flop_min 1e30
  set flop_max -1e30
  set flop_count 0
  foreach flop $flops {
    set clock_pin [sta::find_pin "[$flop getName]/CLK"]
    if {$clock_name ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} continue
    set flop_arrival [get_property $clock_pin arrival_max_rise]
    if {![readable $flop_arrival]} continue
    incr flop_count
    set flop_min [expr {min($flop_min, $flop_arrival)}]
    set flop_max [expr {max($flop_max, $flop_arrival)}]
  }

  # An unclocked pin reads an arrival and a slew of zero.
  if {$clock_name ne "none" && [readable $slew]} {
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $pin_name
    }
    set slew_text [format %.1f $slew]
  } else {
    incr slew_unreadable
    set slew_text "-"
  }

  if {$clock_name eq "none" || ![readable $arrival] || $flop_count == 0} {
    incr offset_unreadable
    set problem [expr {$clock_name eq "none" ? "no single clock" :
      (![readable $arrival] ? "no arrival" : "no launch flop on $clock_name")}]
    puts [format "%-54s %-5s %8s %8s %8s %9s %9s %7s %5d  %s" "sram-clock: $pin_name" $clock_name \
      [expr {$clock_name ne "none" && [readable $arrival] ? [format %.1f $arrival] : "-"}] - - - - \
      $slew_text $flop_count $problem]
    continue
  }
  set to_max [expr {$arrival - $flop_max}]
  set to_min [expr {$arrival - $flop_min}]
  if {abs($to_max) > $worst_offset} {
    set worst_offset [expr {abs($to_max)}]
    set worst_offset_text [format "%+.1f ps" $to_max]
    set worst_offset_pin $pin_name
  }
  puts [format "%-54s %-5s %8.1f %8.1f %8.1f %+9.1f %+9.1f %7s %5d" "sram-clock: $pin_name" $clock_name \
    $arrival $flop_min $flop_max $to_max $to_min $slew_text $flop_count]
}

# CHECKS
# TT holds the clock pins to the requirement's slew limit. SS holds them to the SRAM's own limit.
set failed 0
if {[dict exists $slew_limits $corner]} {
  set limit [dict get $slew_limits $corner]
  if {$slew_unreadable > 0} {
    puts "sram-clock: slew unreadable on $slew_unreadable of 16 pins"
    puts [format "CHECK sram-clock-slew-%s unreadable %.0f FAIL" $corner $limit]
    incr failed
  } else {
    puts [format "sram-clock: %s worst slew %.1f ps at %s" $corner $worst_slew $worst_slew_pin]
    set verdict [expr {$worst_slew <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failed
    }
    puts [format "CHECK sram-clock-slew-%s %.1f %.0f %s" $corner $worst_slew $limit $verdict]
  }
}
if {$corner in $offset_corners} {
  if {$offset_unreadable > 0} {
    puts "sram-clock: offset unreadable on $offset_unreadable of 16 pins"
    puts [format "CHECK sram-clock-offset-%s unreadable %.0f FAIL" $corner $offset_limit]
    incr failed
  } else {
    puts "sram-clock: $corner worst offset $worst_offset_text at $worst_offset_pin"
    set verdict [expr {$worst_offset <= $offset_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failed
    }
    puts [format "CHECK sram-clock-offset-%s %.1f %.0f %s" $corner $worst_offset $offset_limit $verdict]
  }
}

if {$failed > 0} {
  exit 1
}
