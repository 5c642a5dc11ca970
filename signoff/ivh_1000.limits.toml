kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 as placed

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power scales with the clock of each port at the 1,000 MHz grade.
[power.macro_mw]
fakeregfile_128x64 = 1.34      # replay queue SRAM, both ports on fclk
fakeregfile_64x64 = 0.85       # link FIFO SRAM, one port on each clock

# CLOCKS
[[timing.clock]]
name = ["fclk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["lclk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# PORT BUDGETS, FUNCTIONAL MODE
# Snoop interface 65% and request ports 50% of the fclk period, as at 900 MHz.
[[timing.port]]
name = ["prsp*"]
modes = ["func"]
input_ns = [0.060, 0.650]

[[timing.port]]
name = ["snp_*", "crsp_*"]
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.060, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# PORT BUDGETS, SCAN SHIFT
# The agents' registers launch the request and partial-response inputs in capture, so the
# 60 ps minimum of func holds here too.
[[timing.port]]
name = ["prsp*", "req*"]
modes = ["shift"]
input_ns = [0.060, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_snoop_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_crsp_latency_cycles"
max = 4

[[goal]]
figure = "bench_replay_latency_cycles"
max = 7

# A retry into an empty queue while the other three queues replay at level 3.
[[goal]]
figure = "bench_replay_latency_higher_heads_cycles"
max = 7

# OUTLINE
# The outline of the 900 MHz grade: die 151.362 x 126.090 um.
[[goal]]
figure = "die_area_um2"
min = 19085.1
max = 19085.3
