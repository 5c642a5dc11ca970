source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of its own, since extract_parasitics strips the router's patch shapes
# from the wires that this session routes further and writes.
set ::env(SPEF_FILE) $::env(REPORTS)/6_2_eco_shift.spef
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_routed constraints/ivh_shift.sdc $::env(SPEF_FILE)
report_corners
utl::info FLW 90 "routed, shift: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# PORT HOLD MARGIN
# Sign-off picks the reference register of the port budgets at each corner alone, and the routes
# redone below change the coupling on the long port nets. In full run 5 three request inputs that
# this stage had left 5 ps over the hold limit at FF missed it by up to 8.5 ps at sign-off, and one
# such port net's extracted load fell from 11.0 to 6.7 fF. Every input is therefore repaired here
# against a minimum of minus PORT_HOLD_MARGIN.
set scan_clk_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clk_outside -min [expr {-$::env(PORT_HOLD_MARGIN)}] [all_inputs -no_clocks]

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
global_route -end_incremental -allow_congestion

# ROUTE
# The router may stop on a pin that has no access point (DRT-1231): in full run 6 it stopped 7 s
# into its first pass on the scan input of u_arbiter.g_ingress[4].behind_write[2]. The route
# therefore runs in a session of its own on the database written here. After such a stop, the
# wires of every net on that pin's cell are destroyed too and given new global routes, and the
# route runs again on the database written anew.
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set preroute [file rootname $::env(OUTPUT_DB)]_preroute.odb
set routed 0
for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
  write_db $preroute
  set log $::env(REPORTS)/${stage}_route_$attempt.log
  set ::env(INPUT_DB) $preroute
  set ::env(DRC_REPORT) $::env(REPORTS)/${stage}_drc.rpt
  if {![catch {exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_route.tcl \
                 |& tee $log >@ stdout} failure]} {
    set routed 1
    break
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    utl::error FLW 93 "detailed route failed on attempt $attempt, see $log: $failure"
  }
  global_route -start_incremental
  set cleared 0
  foreach {- pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst == "NULL"} {
      utl::error FLW 94 "no instance for the pin $pin in $log"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    utl::info FLW 95 "attempt $attempt stopped at $pin without an access point"
  }
  utl::info FLW 96 "$cleared more nets to route again"
  global_route -end_incremental -allow_congestion
}
if {!$routed} {
  utl::error FLW 97 "detailed route failed four times"
}
file delete $preroute
