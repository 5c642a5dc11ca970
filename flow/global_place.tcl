source flow/setup.tcl
read_sdc $::env(SDC_FILE)

# TIE CELLS
# A tie cell beside each load keeps the SRAM write masks and other constants off long nets.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# PORT BUFFERS
# Every switching port gets its own buffer, which the port budgets assume. buffer_ports skips ports
# under case analysis, and test_mode and scan_en, which func holds at 0, reach the whole die.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {test_mode scan_en}]

# PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_tns
report_wns

# New buffers and tie cells join the supply nets.
global_connect

write_db $::env(OUTPUT_DB)
