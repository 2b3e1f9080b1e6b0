# gbdt_cluster_eco: the specification's limits for the top level, timing ECO revision at 1.100 GHz

kind = "block"
kit  = "asap7"

# planned size of the top's own logic: twice the estimate of 12,000 cells
cells = 24000

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# APB clock
[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# feature stream
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# score stream
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# routing layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# static IR drop: the top's share of the 3% per rail
[limits]
ir_drop_pct = 2.4

# power at the slow corner, SRAM estimates
[power]
corner = "SS"
macro_mw.fakeram7_64x256   = 2.5
macro_mw.fakeregfile_64x64 = 1.0

# sustained cycles per batch of one partition, seen at the score output
[[goal]]
figure = "bench_batch_cycles"
max    = 160

# outline at RTL freeze, from the 48% partition utilization
[[goal]]
figure = "die_area_um2"
max    = 83539
