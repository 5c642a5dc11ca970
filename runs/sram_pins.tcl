# SRAM port timing for the run records, at one corner: the worst setup and hold slack over the 632
# SRAM input pins, and the clock-gating checks of the sixteen SRAM clock gates' enables.
# INPUT_DB, SPEF (empty for the placement estimate), CORNER (the name printed) and LIB_FILES come
# from the environment; run from the repository's top:
#   make sram-pins
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/ivh_func.sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# SRAM INPUT PINS
set inputs {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[regexp {/(ren_in|raddr_in|wen_in|waddr_in|wdata_in)} [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
}
foreach {kind delay} {setup max hold min} {
  set worst 1e30
  set worst_pin ""
  set missed 0
  foreach pin $inputs {
    set slack [get_property $pin slack_${delay}]
    if {![string is double -strict $slack] || abs($slack) > 1e9} continue
    if {$slack < 0} {
      incr missed
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "sram-pins: %s %s over %d input pins: worst %.1f ps at %s, %d missed" \
    $::env(CORNER) $kind [llength $inputs] $worst $worst_pin $missed]
}

# CLOCK GATE ENABLES
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx8DC*"] {
  set enable [get_pins [get_full_name $gate]/ENA]
  puts [format "sram-gate: %s %-52s setup %7.1f hold %7.1f" $::env(CORNER) [get_full_name $gate] \
    [get_property $enable slack_max] [get_property $enable slack_min]]
}
