set scan_clk_outside [at_mean_arrival scan_clk]
source [file join [file dirname [file dirname [info script]]] agents.sdc]

# EVERY PORT
# In shift every input and output, the scan ports included, has a budget of 3.0 ns each way
# against scan_clk, and a 0 ps minimum, except the agent inputs below.
set_input_delay {*}$scan_clk_outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$scan_clk_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_clk_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_clk_outside -min 0 [all_outputs]

# AGENT INPUTS
# In capture the agents' registers launch the request and partial-response inputs, as in func,
# so these inputs keep the requirements' minimum here too. During shift proper scan_en deselects
# every data input that they reach.
set_input_delay {*}$scan_clk_outside -min $agent_input_min [get_ports {req*_valid req*_data* prsp*}]
