source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/shift_repair.sdc

# TIMING ON ROUTES
# The global routes saved with the database give the clock and scan wires their routed lengths.
# The placement estimate of the shift stage left scan inputs 14 ps short of hold once routed.
estimate_parasitics -global_routing
report_corners

# HOLD IN SHIFT
unset_dont_use [get_lib_cells HB*]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 51 "$violations placement violations"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_shift.rpt

# REPORT
estimate_parasitics -global_routing
report_corners

# New buffers join the supply nets.
global_connect

write_db $::env(OUTPUT_DB)
