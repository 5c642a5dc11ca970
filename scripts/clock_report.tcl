if {![file isfile $::env(INPUT_DB)]} {
  puts "clock-report: database '$::env(INPUT_DB)' not found"
  puts "CHECK clock-insertion unreadable 350 FAIL"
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
puts "clock-report: parasitics $parasitics"

# SINKS
# Flop, latch, clock gate and SRAM clock pins all carry the Liberty clock attribute.
set clock_pins [get_pins -hierarchical -filter "is_clock == 1"]
if {[llength $clock_pins] == 0} {
  puts "clock-report: no clock pins found"
  exit 1
}

set skew_limit 80.0
set insertion_limit 350.0
set misses 0
set unreadable 0

# Skew is taken over the registers and SRAMs, whose clock pins capture data. A clock gate's pin
# sits one stage above its flops by design, so it is left out. Insertion counts from the clock
# port, so the delay of the outside driver that the SDC models is left out too.
foreach clock_name {fclk lclk} {
  set sinks 0
  set unclocked 0
  set latest -1e30
  set earliest 1e30
  set port_loads [get_pins -of_objects [get_nets $clock_name] -filter "direction==input"]
  if {[llength $port_loads] == 0} {
    puts "clock-report: port $clock_name drives no pin"
    puts [format "CHECK clock-insertion-%s unreadable %.0f FAIL" $clock_name $insertion_limit]
    incr unreadable
    continue
  }
  set port_arrival 1e30
  foreach pin $port_loads {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < $port_arrival} {
      set port_arrival $arrival
    }
  }
  foreach pin $clock_pins {
    set on_clock 0
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $clock_name} {
        set on_clock 1
      }
    }
    if {!$on_clock} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue

    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unclocked
      continue
    }
    incr sinks
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }

  if {$sinks == 0 || $unclocked > 0 || $port_arrival > 1e29} {
    puts "clock-report: $clock_name has $sinks sinks with an arrival and $unclocked without"
    puts [format "CHECK clock-insertion-%s unreadable %.0f FAIL" $clock_name $insertion_limit]
    puts [format "CHECK clock-skew-%s unreadable %.0f FAIL" $clock_name $skew_limit]
    incr unreadable
    continue
  }

  set skew [expr {$latest - $earliest}]
  puts [format "clock-report: %s sinks %d" $clock_name $sinks]
  puts [format "clock-report: %s latest %.1f ps at %s" $clock_name $latest $latest_pin]
  puts [format "clock-report: %s earliest %.1f ps at %s" $clock_name $earliest $earliest_pin]
  puts [format "clock-report: %s port arrival %.1f ps" $clock_name $port_arrival]
  set insertion [expr {$latest - $port_arrival}]

  set verdict [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr misses
  }
  puts [format "CHECK clock-insertion-%s %.1f %.0f %s" $clock_name $insertion $insertion_limit $verdict]

  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr misses
  }
  puts [format "CHECK clock-skew-%s %.1f %.0f %s" $clock_name $skew $skew_limit $verdict]
}

if {$misses > 0 || $unreadable > 0} {
  exit 1
}
