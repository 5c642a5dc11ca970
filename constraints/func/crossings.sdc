# FCLK AND LCLK
# The two clocks are asynchronous. Every crossing ends in a two-flop synchronizer or on a word held
# still until a synchronized flag qualifies it. One lclk period keeps the bits of a Gray pointer
# within one cycle of each other at the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks lclk]
# Same bound in the other direction, for the inbound FIFOs and the status flags.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks fclk]
# No hold relation exists between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks lclk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks fclk]

# RESETS
# Both resets are asserted asynchronously and released through their own synchronizers. The bound
# brings the assertion to every flop and ready gate within one lclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {frst_n lrst_n}]
# No clock samples the reset pins at a known time, so they have no hold check. The bound above stays.
set_false_path -hold -from [get_ports {frst_n lrst_n}]
