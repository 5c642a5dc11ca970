source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ROUTING RESOURCES
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt \
  -verbose

# TIMING ON ROUTES
estimate_parasitics -global_routing
report_corners

# REPAIR
# The routes replace the placement estimate, so setup and hold are repaired once more, and the
# changed nets are routed again.
# The delay cells are freed for hold repair alone. Freed for design repair as well, they became
# wire buffers on long nets (full run 5: an HB1xp67 driving three loads 66 um apart, 429 ps slew).
global_route -start_incremental
# The margin is for the scan_clk net to the lclk mux, a data net in func and a clock in shift, which
# no later stage repairs. In full run 5 it came 2.6 ps over the slew limit at SS once routed.
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells HB*]
hold_behind_port_buffers {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
}
set_dont_use [get_lib_cells HB*]
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 50 "$violations placement violations"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt

# REPORT
estimate_parasitics -global_routing
report_corners
report_tns

# New buffers join the supply nets.
global_connect

write_db $::env(OUTPUT_DB)
