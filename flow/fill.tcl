source flow/setup.tcl

# FILL
# Every empty site gets a filler of its neighbours' threshold, so that wells and implants run unbroken.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 60 "$violations placement violations"
}
global_connect

write_db $::env(OUTPUT_DB)
