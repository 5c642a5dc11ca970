# SCAN SHIFT FOR HOLD REPAIR
# The sign-off SDC of the shift mode holds scan_en at 1, and an ICG whose test enable is held at 1
# passes no clock edge in OpenSTA, so every register behind a clock gate would go untimed here.
# scan_en is left free in this flow-only copy, so every shift path is repaired. The sign-off SDC
# is unchanged.
source constraints/shift/clocks.sdc

# Both trees carry scan_clk.
set_case_analysis 1 [get_ports test_mode]
# The resets are held inactive for the whole shift.
set_case_analysis 1 [get_ports {frst_n lrst_n}]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
source constraints/shift/ports.sdc
