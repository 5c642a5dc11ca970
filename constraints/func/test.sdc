# SCAN INPUTS
# The scan inputs are read only in shift. In func they reach the scan flops' SI pins, which
# scan_en = 0 deselects, and they take the request ports' budget so that every input has one.
set fclk_outside [at_mean_arrival fclk]
set_input_delay {*}$fclk_outside -max 555 [get_ports scan_in*]
set_input_delay {*}$fclk_outside -min 60 [get_ports scan_in*]
