# SCAN INPUTS
# The scan inputs are read only in shift. In func they reach the scan flops' SI pins, which
# scan_en = 0 deselects. They are bounded like the resets, with no port budget, since the
# specification gives them none in func. Before the chains are stitched their nets reach no pin,
# and the bound is left out, since it would match no path.
set scan_inputs [get_ports scan_in*]
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0} {
  set_max_delay 555 -ignore_clock_latency -from $scan_inputs
  # No clock launches them in func, so they have no hold check. The bound above stays.
  set_false_path -hold -from $scan_inputs
}
