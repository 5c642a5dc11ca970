# SCAN INPUTS
# The scan inputs are read only in shift. In func they reach the scan flops' SI pins, which
# scan_en = 0 deselects. They are bounded like the resets, with no port budget, since the
# specification gives them none in func.
set_max_delay 555 -ignore_clock_latency -from [get_ports scan_in*]
# No clock launches them in func, so they have no hold check. The bound above stays.
set_false_path -hold -from [get_ports scan_in*]
