source flow/setup.tcl

# ECO ROUTE
# The detailed route, fill and supply connection of an ECO stage, in a session of its own, so that
# the stage can try again on its own database after a failure (see route_eco in eco_shift.tcl).
set_thread_count $::env(FLOW_THREADS)
detailed_route \
  -output_drc $::env(DRC_REPORT) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

write_db $::env(OUTPUT_DB)
