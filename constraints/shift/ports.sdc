set scan_clk_outside [at_mean_arrival scan_clk]

# EVERY PORT
# In shift every input and output, the scan ports included, has the same budget against scan_clk,
# but for the fabric inputs' minimum below.
set_input_delay {*}$scan_clk_outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$scan_clk_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_clk_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_clk_outside -min 0 [all_outputs]

# FABRIC INPUTS
# The same outside registers drive these ports in both modes, so their 60 ps minimum arrival
# stands in shift too. At 0 ps, shift hold buffers on them cost func setup on the request and
# snoop paths (78.8 ps at SS in full run 2).
set_input_delay {*}$scan_clk_outside -min 60 [get_ports {req*_valid req*_data* prsp*}]
