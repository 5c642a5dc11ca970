# Clock arrival table of the integration note, for one mode and corner: the arrival at the
# register clock pins (flops and the lockup latch) and at the SRAM clock pins of each clock of the
# mode, counted from the first load of the clock port, under the mode's SDC with propagated clocks
# and without its derates. Clock-gate pins are left out.
# INPUT_DB, SPEF, MODE (func or shift), CORNER (the name printed) and LIB_FILES (that corner's cell
# libraries and the SRAM views) come from the environment; run from the repository's top:
#   INPUT_DB=... SPEF=... MODE=shift CORNER=SS LIB_FILES="..." openroad -exit -no_splash -threads 4 runs/clock_arrival.tcl
source flow/setup.tcl
set ::clock_tree_built 1
set mode_clocks {func {fclk lclk} shift {scan_clk}}
set mode $::env(MODE)
if {![dict exists $mode_clocks $mode]} {
  puts "clock-arrival: unknown mode $mode"
  exit 1
}
read_sdc constraints/ivh_$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(SPEF)

set clock_pins [get_pins -hierarchical -filter "is_clock == 1"]
foreach clock_name [dict get $mode_clocks $mode] {
  set start 1e30
  foreach pin [get_pins -of_objects [get_nets $clock_name] -filter "direction==input"] {
    set start [expr {min($start, [get_property $pin arrival_max_rise])}]
  }
  if {$start > 1e29} {
    puts "clock-arrival: $clock_name port drives no timed pin"
    exit 1
  }
  set groups [dict create registers {} {SRAM clock pins} {}]
  foreach pin $clock_pins {
    set on_clock 0
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $clock_name} {
        set on_clock 1
      }
    }
    if {!$on_clock} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      puts "clock-arrival: [get_full_name $pin] has no arrival"
      exit 1
    }
    set group [expr {[string match fakeregfile* $cell] ? {SRAM clock pins} : {registers}}]
    dict lappend groups $group [expr {$value - $start}]
  }
  dict for {group values} $groups {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "clock-arrival: %s %s %s %s %d mean %.1f min %.1f max %.1f" $mode $clock_name $::env(CORNER) \
      [string map {{ } _} $group] [llength $values] [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
