source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of its own, since extract_parasitics strips the router's patch shapes
# from the wires that this session routes further and writes. The kit's one set of rules is read
# at every corner.
set ::env(SPEF_FILE) $::env(REPORTS)/6_2_eco_before.spef
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_routed $::env(SDC_FILE) $::env(SPEF_FILE)
report_corners

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
utl::info FLW 70 "routed, func: worst setup [format %.1f [sta::time_sta_ui $setup_slack]] ps, worst hold [format %.1f [sta::time_sta_ui $hold_slack]] ps"

# PLACES BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# FUNCTIONAL REPAIR
# Fillers leave room for the new cells, and only the nets whose pins change are routed again.
remove_fillers
global_route -start_incremental
repair_design
if {$setup_slack < 0} {
  repair_timing -setup -repair_tns 100 -setup_margin 0
}
if {$hold_slack < 0} {
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2
  set_dont_use [get_lib_cells HB*]
}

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
  utl::error FLW 72 "$violations placement violations"
}

# WIRES TO REDO
# Every net on a new or resized cell is routed again. Its first runs, with the database extracted
# in the same session, left the router with over a million violations on nets far from any change:
# the extraction had stripped every patch shape of the routed wires.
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
utl::info FLW 73 "$touched more nets to route again"
# Without -allow_congestion the incremental route stopped with GRT-0116 on this design.
global_route -end_incremental -allow_congestion

# ROUTE
detailed_route \
  -output_drc $::env(REPORTS)/6_2_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

write_db $::env(OUTPUT_DB)
