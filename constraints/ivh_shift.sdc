set constraints [file dirname [info script]]

source $constraints/shift/clocks.sdc

# MODE
# The clock muxes pass scan_clk to both trees and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The resets are held inactive for the whole shift, as the test program requires.
set_case_analysis 1 [get_ports frst_n]
# Held inactive like frst_n.
set_case_analysis 1 [get_ports lrst_n]

# scan_en is 1 for the whole shift but is not held here. Held at 1, it makes the condition of the
# clock gate's falling-only arc true, and OpenSTA then drops the gate's unconditioned arc, which is
# the only one with a rising edge, so every register behind a gate would go untimed. Left free,
# both the scan input and the data input of every scan flop are timed against scan_clk.

source $constraints/environment.sdc

source /opt/signoff/sdc.tcl
source $constraints/shift/ports.sdc
