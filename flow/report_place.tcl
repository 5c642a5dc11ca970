source flow/setup.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report $::env(REPORT)
set handle [open $report w]

# SLACK BY CLOCK
# Each call of find_timing_paths frees the paths of the one before, so figures are taken at once.
foreach clock {fclk lclk} {
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path_end slack]}]
    incr failing
  }
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $handle [format "clock %s wns %s tns %.1f failing %d" $clock $wns $tns $failing]
}

# AREA AND COUNT
set block [ord::get_db_block]
set cells 0
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $handle [format "cells %d taps %d cell_area %.1f" $cells $taps $cell_area]
close $handle

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock >> $report

# GRANT LOOP
# The arbiter's registers feed back into themselves in one cycle; its worst path is the grant loop.
set arbiter_registers {}
foreach cell [all_registers -cells] {
  if {[string match $::env(ARBITER_CELLS) [get_full_name $cell]]} {
    lappend arbiter_registers $cell
  }
}
if {[llength $arbiter_registers] == 0} {
  utl::error FLW 20 "no arbiter registers match $::env(ARBITER_CELLS)"
}
set handle [open $report a]
puts $handle "\ngrant loop: [llength $arbiter_registers] arbiter registers"
close $handle
report_checks -path_delay max -from $arbiter_registers -to $arbiter_registers \
  -fields {fanout capacitance slew} -format full_clock >> $report

utl::info FLW 21 "placed timing written to $report"
