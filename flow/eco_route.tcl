source flow/setup.tcl

# ECO ROUTE
# The detailed route, fill and supply connection of an ECO stage, on the database that the stage
# writes.
set_thread_count $::env(FLOW_THREADS)
detailed_route \
  -output_drc $::env(DRC_REPORT) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

write_db $::env(OUTPUT_DB)
