source flow/setup.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# DESIGN RULES
# test_mode and scan_en are freed here too, so that their nets are repaired like any other. Held at
# 0, the unbuffered test_mode net and the gates behind it left 54 pins over the slew limit at SS
# (full run 5's database, placement estimate). Freed, repair left none.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# SETUP
# Ideal clocks until the tree is built, so only setup is repaired here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

estimate_parasitics -placement
report_tns
report_wns

# New buffers and tie cells join the supply nets.
global_connect

write_db $::env(OUTPUT_DB)
