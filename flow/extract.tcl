source flow/setup.tcl

# PARASITICS
# Alone in its session: extract_parasitics strips the router's patch shapes from the wires, and
# a database written after it failed sign-off's routing and DRC checks in thousands of places.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
