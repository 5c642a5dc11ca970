source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires with the kit's rules. The kit has one set, which is read at
# every corner: extract_parasitics alone annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS)/6_2_eco_before.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(REPORTS)/6_2_eco_before.spef
}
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
unset_dont_use [get_lib_cells HB*]
if {$setup_slack < 0} {
  repair_timing -setup -repair_tns 100 -setup_margin 0
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2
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
# Routing only the changed nets against the rest left the router with over a million violations
# in its first pass, on nets far from any change. Every signal wire is therefore removed, and the
# router starts again from the kept guides, with the changed nets guided anew. Without
# -allow_congestion the incremental route stopped with GRT-0116 on this design.
global_route -end_incremental -allow_congestion
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 73 "$removed signal wires removed"

# ROUTE
detailed_route \
  -output_drc $::env(REPORTS)/6_2_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# REPORT
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS)/6_2_eco_after.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(REPORTS)/6_2_eco_after.spef
}
report_corners

write_db $::env(OUTPUT_DB)
