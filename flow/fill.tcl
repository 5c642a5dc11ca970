source flow/setup.tcl

# FILL
# Every empty site gets a filler so that the rows' wells and implants run unbroken.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 60 "$violations placement violations"
}
global_connect

write_db $::env(OUTPUT_DB)
