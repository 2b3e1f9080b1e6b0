# gbdt_partition: the specification's limits for the hardened partition

kind = "block"
kit  = "asap7"

# planned size: twice the estimate of 24,000 cells
cells = 48000

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.937
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# routing layers
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# static IR drop: the partition's share of the 3% per rail
[limits]
ir_drop_pct = 0.6

# power at the slow corner, SRAM estimates
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.0

# sustained cycles per batch of one partition
[[goal]]
figure = "bench_batch_cycles"
max    = 160

# outline at RTL freeze, from the 48% partition utilization
[[goal]]
figure = "die_area_um2"
max    = 15041
