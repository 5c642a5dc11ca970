# The shift constraints with scan_en held at 1, as they were before the clock gates were timed in
# shift. Read from the repository's top folder, which the planted-fault run of the hand-off read is.
source constraints/shift/clocks.sdc

# MODE
set_case_analysis 1 [get_ports test_mode]
# Held at 1, this drops the only rising arc of every clock gate in OpenSTA.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports frst_n]
set_case_analysis 1 [get_ports lrst_n]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
source constraints/shift/ports.sdc
