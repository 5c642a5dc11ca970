source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/ivh_shift.sdc
estimate_parasitics -placement

# SCAN ENABLE
# The func SDC of the earlier stages holds scan_en at 0, so only here, where the shift SDC leaves
# it free, does its net get a buffer tree to every scan flop.
repair_design

# HOLD IN SHIFT
# Shift paths run from each flop's output to the next flop's scan input, across leaves and trees.
unset_dont_use [get_lib_cells HB*]
report_worst_slack -min
hold_behind_port_buffers {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
}

# LEGALIZE
set_placement_padding -global -left 0 -right 0
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 41 "$violations placement violations"
}

# REPORT
estimate_parasitics -placement
report_corners

# New buffers join the supply nets.
global_connect

write_db $::env(OUTPUT_DB)
