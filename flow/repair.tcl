source flow/setup.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# DESIGN RULES
repair_design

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
