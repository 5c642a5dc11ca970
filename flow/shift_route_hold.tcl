source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/ivh_shift.sdc

# TIMING ON ROUTES
# The global routes saved with the database give the clock and scan wires their routed lengths.
estimate_parasitics -global_routing

# PORT HOLD MARGIN
# The placement estimate of the shift stage left the scan inputs 14.5 ps short of hold at
# sign-off, so they are repaired here against a minimum that much lower. The fabric inputs keep
# the SDC's minimum, since their hold buffers slow func paths. The reference register is chosen
# again on the routed clock arrivals.
set scan_clk_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clk_outside -min [expr {-$::env(PORT_HOLD_MARGIN)}] [get_ports scan_in*]
report_corners

# HOLD IN SHIFT
unset_dont_use [get_lib_cells HB*]
global_route -start_incremental
hold_behind_port_buffers {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
}
set_dont_use [get_lib_cells HB*]

# The hold buffers and their legalization came after the last slew repair. In full run 2, 61 pins
# missed the slew limit at SS after routing, the worst 482 ps behind a NAND2x1 with ten loads.
repair_design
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
