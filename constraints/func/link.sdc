set lclk_outside [at_mean_arrival lclk]

# INBOUND OPERATIONS AND RESPONSES
set_input_delay {*}$lclk_outside -max 400 [get_ports {lnk_rx_*_valid lnk_rx_*_data*}]
set_input_delay {*}$lclk_outside -min 0 [get_ports {lnk_rx_*_valid lnk_rx_*_data*}]
set_output_delay {*}$lclk_outside -max 400 [get_ports lnk_rx_*_ready]
set_output_delay {*}$lclk_outside -min 0 [get_ports lnk_rx_*_ready]

# OUTBOUND OPERATIONS AND RESPONSES
set_output_delay {*}$lclk_outside -max 400 [get_ports {lnk_tx_*_valid lnk_tx_*_data*}]
set_output_delay {*}$lclk_outside -min 0 [get_ports {lnk_tx_*_valid lnk_tx_*_data*}]
set_input_delay {*}$lclk_outside -max 400 [get_ports lnk_tx_*_ready]
set_input_delay {*}$lclk_outside -min 0 [get_ports lnk_tx_*_ready]
