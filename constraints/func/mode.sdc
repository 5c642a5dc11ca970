set constraints [file dirname [file dirname [info script]]]

source $constraints/func/clocks.sdc

# MODE
# The clock muxes pass fclk and lclk, and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their functional enables and scan flops take D.
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc

source /opt/signoff/sdc.tcl
source $constraints/func/fabric.sdc
source $constraints/func/link.sdc
source $constraints/func/crossings.sdc
source $constraints/func/test.sdc
