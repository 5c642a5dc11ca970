set scan_clk_outside [at_mean_arrival scan_clk]

# EVERY PORT
# In shift every input and output, the scan ports included, has the same budget against scan_clk.
set_input_delay {*}$scan_clk_outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$scan_clk_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_clk_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_clk_outside -min 0 [all_outputs]

