# ============================================================================
# gbdt_cluster_eco_func.sdc : cluster constraints in functional mode, ECO
# ============================================================================

source [file join [file dirname [info script]] gbdt_cluster_func.sdc]

# ECO clock
# The clock is defined again at 909 ps. A redefinition keeps its
# uncertainty and the port delays, which are the same in both revisions.
# The bounds that the base takes from the clk period follow it.
create_clock -name clk -period 909 [get_ports clk]

# rst_n is released through its synchronizer, bounded to one clk period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909

# The cdc handshake data settles within one clk period of its request
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 909
# and the same bound holds from clk back to pclk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 909
