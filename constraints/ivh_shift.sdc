set constraints [file dirname [info script]]

source $constraints/shift/clocks.sdc

# MODE
# The clock muxes pass scan_clk to both trees and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The resets are held inactive for the whole shift, as the test program requires.
set_case_analysis 1 [get_ports frst_n]
# Held inactive like frst_n.
set_case_analysis 1 [get_ports lrst_n]

source $constraints/environment.sdc

source /opt/signoff/sdc.tcl
source $constraints/shift/ports.sdc
