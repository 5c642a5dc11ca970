source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
# The kit's one set of extraction rules serves every corner, so its SPEF is read at each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORT).spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(REPORT).spef
}

# SLACK
set report $::env(REPORT)
report_corners
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded > $report.setup_ss
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded > $report.hold_ff
report_checks -path_delay min -scenes ss -group_path_count 3 > $report.hold_ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
