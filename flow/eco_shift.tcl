source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of its own, since extract_parasitics strips the router's patch shapes
# from the wires that this session routes further and writes.
set ::env(SPEF_FILE) $::env(REPORTS)/6_2_eco_shift.spef
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr

# FUNC PATHS LEFT ALONE
# This session times shift alone, where every path has nanoseconds of setup slack, so its hold
# repair cannot see what a buffer costs a func path. In full run 10 it put a hold buffer of 108 ps
# at SS on the port net of req09_data[1], whose func path then met setup by 2.2 ps. A func session
# on the same wires lists the nets on func paths with less than CRITICAL_SLACK of setup slack at
# SS, and the margins below are not repaired on them.
set ::env(CRITICAL_NETS) $::env(REPORTS)/[file rootname [file tail $::env(OUTPUT_DB)]]_func_critical.txt
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/func_critical.tcl >@ stdout 2>@ stderr

read_routed constraints/ivh_shift.sdc $::env(SPEF_FILE)
set channel [open $::env(CRITICAL_NETS)]
set critical_names [split [string trim [read $channel]] \n]
close $channel
set critical_nets [get_nets -quiet $critical_names]
if {[llength $critical_nets] != [llength $critical_names]} {
  utl::error FLW 102 "[llength $critical_nets] of the [llength $critical_names] func-critical nets found"
}
report_corners
utl::info FLW 90 "routed, shift: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# PORT HOLD MARGIN
# Sign-off picks the reference register of the port budgets at each corner alone, and the routes
# redone below change the coupling on the long port nets. In full run 5 three request inputs that
# this stage had left 5 ps over the hold limit at FF missed it by up to 8.5 ps at sign-off, and one
# such port net's extracted load fell from 11.0 to 6.7 fF. Every input is therefore repaired here
# against its own minimum of the shift SDC less PORT_HOLD_MARGIN: the agents' request and
# partial-response inputs against their 60 ps less the margin, every other input against 0 ps
# less the margin. A margin taken from 0 ps on every input would put back the hold buffers that
# the agent inputs' minimum spares them.
source constraints/agents.sdc
set scan_clk_outside [at_mean_arrival scan_clk]
set agent_inputs [get_ports {req*_valid req*_data* prsp*}]
proc set_port_minimums {margin} {
  global scan_clk_outside agent_inputs agent_input_min
  set_input_delay {*}$scan_clk_outside -min [expr {-$margin}] [all_inputs -no_clocks]
  set_input_delay {*}$scan_clk_outside -min [expr {$agent_input_min - $margin}] $agent_inputs
}
set_port_minimums $::env(PORT_HOLD_MARGIN)

# PLACES BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The global-route estimate missed the routed clock arrivals of scan_clk, which reaches the lclk
# mux over a long wire, and the far loads of a few small drivers. Slew is repaired with a margin,
# since the worst slews sit at far loads while the driver's own pin stays within the limit. It
# must come first: after the hold buffers, it stopped on a net whose global route they had split
# (RSZ-0074).
# test_mode is held by case analysis, under which repair_design leaves its net alone, as at
# placement. In full run 6 its port buffer at the west edge drove ten loads out to the lclk mux at
# x = 138.6 um, at 352 ps on extracted wires against the 320 ps limit.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30
set_case_analysis 1 [get_ports test_mode]
unset_dont_use [get_lib_cells HB*]
hold_behind_port_buffers {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
} $critical_nets

# Misses without the margins are still repaired on the nets left alone above, against the shift
# SDC's own minimums.
set_port_minimums 0
hold_behind_port_buffers {
  repair_timing -hold -hold_margin 0 -max_buffer_percent 5
}
set_dont_use [get_lib_cells HB*]

# Only new and resized cells may move, so that the wires of their neighbours stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 91 "$violations placement violations"
}

# WIRES TO REDO
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
utl::info FLW 92 "$touched more nets to route again"

# WIRES ENDING ON A ROUTER WINDOW EDGE
source flow/eco_pass_windows.tcl
global_route -end_incremental -allow_congestion

# ROUTE
# As in the main route, the router reads the written database in a session of its own.
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set preroute [file rootname $::env(OUTPUT_DB)]_preroute.odb
write_db $preroute
set log $::env(REPORTS)/${stage}_route.log
set ::env(INPUT_DB) $preroute
set ::env(DRC_REPORT) $::env(REPORTS)/${stage}_drc.rpt
if {[catch {exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_route.tcl \
              |& tee $log >@ stdout} failure]} {
  utl::error FLW 93 "detailed route failed, see $log: $failure"
}
file delete $preroute
