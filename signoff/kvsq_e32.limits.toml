# the limits of release 1.2 at 32 entries, in the derivative's own outline
kind = "block"
kit = "asap7"

# the 32-entry derivative: twice its planned size of about 30,400 synthesized cells
cells = 60800

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.0

[timing]
max_delay_ns = 1.25

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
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

# enqueue, north edge
[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# load search, south edge
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.560]

# forwarded data, south edge
[[timing.port]]
name = ["fwd_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

# drain to the L1 data cache, south edge
[[timing.port]]
name = ["drn_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# commit and recovery, west edge
[[timing.port]]
name = ["cmt_*", "rcv_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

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

# testbench figures
# five cycles, as the core's load pipe expects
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

# outline fixed from the first synthesis at 32 entries, a die of 229.662 x 59.130 um
[[goal]]
figure = "die_area_um2"
max = 13581

# the queue's own entry count, read from CONFIG by the workload run
[[goal]]
figure = "bench_config_entries"
min = 32
max = 32
