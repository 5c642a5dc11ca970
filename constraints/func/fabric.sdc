set fclk_outside [at_mean_arrival fclk]
source [file join [file dirname [file dirname [info script]]] agents.sdc]

# The agents run on fclk, so their budgets are shares of its period, in whole ps.
set snoop_budget [expr {int(0.65 * $fclk_period)}]
set request_budget [expr {int(0.50 * $fclk_period)}]

# REQUEST PORTS
set request_inputs [get_ports {req*_valid req*_data*}]
set_input_delay {*}$fclk_outside -max $request_budget $request_inputs
set_input_delay {*}$fclk_outside -min $agent_input_min $request_inputs
set_output_delay {*}$fclk_outside -max $request_budget [get_ports req*_ready]
set_output_delay {*}$fclk_outside -min 0 [get_ports req*_ready]

# PARTIAL RESPONSES
set_input_delay {*}$fclk_outside -max $snoop_budget [get_ports prsp*]
set_input_delay {*}$fclk_outside -min $agent_input_min [get_ports prsp*]

# SNOOP BUS AND COMBINED RESPONSE COPIES
set_output_delay {*}$fclk_outside -max $snoop_budget [get_ports {snp_* crsp_*}]
set_output_delay {*}$fclk_outside -min 0 [get_ports {snp_* crsp_*}]
