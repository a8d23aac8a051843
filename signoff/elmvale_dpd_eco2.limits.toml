# Elmvale-DPD ECO 2 sign-off limits: the specification's limits of release 1.5, unchanged

kind = "block"
kit = "ihp-sg13g2"
cells = 220000                         # ceiling: twice the planned 110,000 placed cells

[limits]
ir_drop_pct = 3.0                      # static drop per rail

[routing]
top_layer = "TopMetal1"                # TopMetal2 carries the chip grid
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 52.083                     # 19.2 MHz register ring, asynchronous
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.0128                     # 124.8 MHz, the DAC clock divided by eight
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                       # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface and mode

[[timing.port]]
name = ["obs_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]                  # farther observation receiver

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.2]                  # modem and security block
output_ns = [0.0, 3.6]                 # DAC interface
driver = "sg13g2_buf_4"
load_ff = 50

# Outline, from the specification's 62% utilization at 1.4:1

[[goal]]
figure = "die_area_um2"
max = 4400100                          # 2481.95 x 1772.82 um die at TAPS = 4, release 1.4

# Throughput and latency, from the bench's full-load run

[[goal]]
figure = "bench_samples_per_cycle"
min = 8

[[goal]]
figure = "bench_symbol_latency_cycles"
max = 13

[[goal]]
figure = "bench_symbol_latency_spread_cycles"
max = 0
