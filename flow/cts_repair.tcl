source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# DESIGN RULES
# The chains and the tree add loads on flop outputs and clock leaves.
repair_design

# SETUP
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

# HOLD
# The kit's delay cells are barred with the other fractional-drive cells, but hold repair may use them.
unset_dont_use [get_lib_cells HB*]
estimate_parasitics -placement
hold_behind_port_buffers {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
}

# LEGALIZE
set_placement_padding -global -left 0 -right 0
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 40 "$violations placement violations"
}

# REPORT
estimate_parasitics -placement
report_corners
report_tns
report_clock_skew

# New buffers join the supply nets.
global_connect

write_db $::env(OUTPUT_DB)
