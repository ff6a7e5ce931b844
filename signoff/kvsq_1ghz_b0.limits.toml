# the limits of the 1 GHz grade, with the bank clocks gated, for its full-layer stepping B0 in release 1.1's slot
kind = "block"
kit = "asap7"

# the grade's ceiling, twice its planned size; B0 is about 40,600 synthesized cells
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 2 mW per bank at 800 MHz, scaled to 1 GHz
[power]
macro_mw.fakeregfile_64x64 = 2.5

[timing]
max_delay_ns = 1.0

# core clock, 1 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

# register clock
[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# scan shift, both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# budgets of release 1.2 scaled by 0.8 with the period

# enqueue, north edge
[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# load search, south edge
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.448]

# forwarded data, south edge
[[timing.port]]
name = ["fwd_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# drain to the L1 data cache, south edge
[[timing.port]]
name = ["drn_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# commit and recovery, west edge
[[timing.port]]
name = ["cmt_*", "rcv_*"]
modes = ["func"]
input_ns = [0.0, 0.544]
output_ns = [0.0, 0.544]

# register port, west edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# test ports
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = ["clk", "apb_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the outline of release 1.1, a die of 254.394 x 65.340 um
[[goal]]
figure = "die_area_um2"
max = 16623

# testbench figures
# five cycles, as the core's load pipe expects in both grades
[[goal]]
figure = "bench_fwd_latency_cycles"
min = 5
max = 5

[[goal]]
figure = "bench_enq_rate_pct"
min = 100

[[goal]]
figure = "bench_search_rate_pct"
min = 100

[[goal]]
figure = "bench_drain_rate_pct"
min = 100

# power at the workload, at least 21% below A1's 81.09 mW
[[goal]]
figure = "power_mw"
max = 64.0
