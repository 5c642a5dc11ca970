# RESET CROSSINGS
# Read by OpenSTA (sta) on a synthesized netlist under the func SDC, whose case analysis holds
# test_mode and scan_en at 0. A register whose asynchronous clear or preset is driven from
# registers of another clock changes its output with no edge of its own clock. That output may
# reach only:
#   - registers cleared asynchronously from the same registers (the other stages of its chain);
#   - the first stage of a synchronizer: a register of its own clock with no asynchronous pin in
#     use, whose data pin is driven from the output through gates with one input left free by
#     the case analysis, and whose own output reaches one register and nothing else.
# Every other register pin, macro pin or output port that it reaches would take the reset's
# assertion at an arbitrary moment, and is named. The sign-off's crossings check stops at the
# asynchronous clear and does not judge reset-domain crossings, so this check stands in for it.
#
# Environment: NETLIST, LIB_FILES, SDC_FILE.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ivh
read_sdc $::env(SDC_FILE)

# REGISTERS BY CLOCK
set clock_of [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach inst [all_registers -clock $clock -cells] {
    dict lappend clock_of [get_full_name $inst] $name
  }
}
if {[dict size $clock_of] == 0} {
  puts "CHECK reset-crossings FAIL: no register has a clock"
  exit 1
}

proc inst_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc output_pins {inst_name} {
  return [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
}

# True when the pin's net is driven by an output of the instance through gates with one input
# left free by the case analysis (buffers, inverters, the test-mode bypass multiplexer; the kit's
# registers have inverted outputs), with no other gate between.
proc drives_directly {inst_name pin} {
  set outputs {}
  foreach out [output_pins $inst_name] {
    lappend outputs [get_full_name $out]
  }
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 6} {incr level} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set driver [lindex $drivers 0]
    if {[lsearch -exact $outputs [get_full_name $driver]] >= 0} {
      return 1
    }
    set cell [get_cells -of_objects $driver]
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::pin_sim_logic_value $input] eq "X"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1 || [llength [get_pins -of_objects $cell -filter "direction == output"]] != 1} {
      return 0
    }
    set net [get_nets -of_objects [lindex $inputs 0]]
  }
  return 0
}

# ASYNCHRONOUS PINS
# For every register with an asynchronous pin in use, the registers that drive the pin.
set async_sources [dict create]
set async_pins [all_registers -async_pins]
if {[llength $async_pins] == 0} {
  puts "CHECK reset-crossings FAIL: no asynchronous register pin found"
  exit 1
}
foreach pin $async_pins {
  set sources {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      lappend sources "port:[get_full_name $start]"
    } else {
      lappend sources [inst_of $start]
    }
  }
  if {[llength $sources] == 0} {
    continue
  }
  dict lappend async_sources [inst_of $pin] {*}$sources
}

# Registers cleared from another clock, keyed by the registers that clear them.
set foreign [dict create]
dict for {inst sources} $async_sources {
  if {![dict exists $clock_of $inst]} {
    continue
  }
  set own [dict get $clock_of $inst]
  set key {}
  set other 0
  foreach source [lsort -unique $sources] {
    if {[string match "port:*" $source] || $source eq $inst} {
      continue
    }
    lappend key $source
    if {[dict exists $clock_of $source]} {
      foreach clock [dict get $clock_of $source] {
        if {[lsearch -exact $own $clock] < 0} {
          set other 1
        }
      }
    }
  }
  if {$other} {
    dict set foreign $inst $key
  }
}

puts "reset-crossings: [dict size $clock_of] registers with a clock, [dict size $async_sources] with an asynchronous pin in use, [dict size $foreign] cleared from another clock"
if {[dict size $foreign] == 0} {
  puts "CHECK reset-crossings FAIL: no register is cleared from another clock, so nothing was judged"
  exit 1
}

# FAN-OUT
set faults 0
set first_stages 0
dict for {inst key} $foreign {
  puts "cleared from another clock: $inst ([dict get $clock_of $inst]) by [join $key {, }]"
  foreach end [get_fanout -from [output_pins $inst] -endpoints_only -flat -trace_arcs enabled] {
    set end_name [get_full_name $end]
    if {[get_property $end is_port]} {
      puts "RESET CROSSING $inst reaches output port $end_name"
      incr faults
      continue
    }
    set target [inst_of $end]
    if {[dict exists $foreign $target] && [dict get $foreign $target] eq $key} {
      continue
    }
    set direct [drives_directly $inst $end]
    set first_stage 0
    if {$direct && [dict exists $clock_of $target] && ![dict exists $async_sources $target]
        && [dict get $clock_of $target] eq [dict get $clock_of $inst]} {
      set next [get_fanout -from [output_pins $target] -endpoints_only -flat -trace_arcs enabled]
      if {[llength $next] == 1 && ![get_property [lindex $next 0] is_port]
          && [dict exists $clock_of [inst_of [lindex $next 0]]]} {
        set first_stage 1
      }
    }
    if {$first_stage} {
      puts "  first stage of a synchronizer: $target"
      incr first_stages
    } else {
      puts "RESET CROSSING $inst reaches $end_name"
      incr faults
    }
  }
}

if {$faults > 0} {
  puts "CHECK reset-crossings FAIL: $faults register or port pins take a reset that another clock asserts, other than through a synchronizer"
  exit 1
}
puts "CHECK reset-crossings PASS: every register cleared from another clock reaches only its own chain and $first_stages synchronizer first stages"
exit 0
