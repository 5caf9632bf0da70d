# Roskilde-NSC sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# About 31,000 cells were planned; the first syntheses at the smallest multiplier setting measured about
# 94,000 (integrators, parameter bank and input FIFO), so the estimate is corrected to that and the ceiling
# is twice it
cells = 188000

# Slow 1.08 V 125 C for setup, fast for hold, typical for power
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
# Bound on every crossing and asynchronous input: one core period
max_delay_ns = 10.0

# Core clock 100 MHz in func and bist, 25 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

# Input port clock, forwarded by the recording system
[[timing.clock]]
name = ["in_clk"]
modes = ["func", "bist"]
period_ns = 10.0

# SPI clock, up to 25 MHz
[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 40.0

# Setup 0.3 ns and hold 50 ps on every clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# Input port: 4.5 ns on in_clk
[[timing.port]]
name = ["in_valid", "in_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]

# Output port: 5.0 ns on the forwarded out_clk
[[timing.port]]
name = ["out_valid", "out_step", "out_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 5.0]

# SPI: 16 ns in, 18 ns out on spi_sck
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 18.0]

# Every port timed in shift, the scan ports among them: a quarter of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Board: 2.5 pF on every output, a receiver or buffer next to the die
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
load_ff = 2500.0

# Peak power: the bench's population burst, over its busy window
[power]
workload = "test=burst"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# 2% of 1.2 V at 1.25 times peak power is 1.6% at peak power
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The die is filled, and density is judged after fill
[decks]
density = true

# Throughput: one neuron update every two cycles with one multiplier a lane, scaling with the multipliers
[[goal]]
figure = "update_cycles_times_multipliers"
value = "bench_cycles_per_update * bench_multipliers_per_lane"
max = 2.0

# Throughput: one synapse event a cycle on the sustained workload
[[goal]]
figure = "bench_cycles_per_event"
max = 1.0

# A crossing reaches its first ring write within 14 cycles without contention
[[goal]]
figure = "bench_crossing_latency_cycles"
max = 14

# A population burst fits one 0.1 ms step at 100 MHz
[[goal]]
figure = "bench_burst_step_cycles"
max = 10000

# Outline at RTL freeze: 52% utilization of the L's free area, from the 2.08 mm2 of standard cells of the
# routed database at RTL freeze, with the macros, halos and reserved corner as placed there
[[goal]]
figure = "die_area_um2"
max = 13100000
