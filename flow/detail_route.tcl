source flow/setup.tcl

# ROUTE
# The layers are those that setup.tcl gives the router, M2 to M7 for signals.
set_thread_count $::env(FLOW_THREADS)
detailed_route \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# The kit's LEFs carry no antenna rules, so no antenna check runs here. On this design
# check_antennas ran for over an hour with nothing to find, and sign-off runs its own.

write_db $::env(OUTPUT_DB)
