source flow/setup.tcl
read_sdc $::env(SDC_FILE)

# LEGALIZE
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 10 "$violations placement violations"
}

estimate_parasitics -placement
report_tns
report_wns

# New buffers and tie cells join the supply nets.
global_connect

write_db $::env(OUTPUT_DB)
