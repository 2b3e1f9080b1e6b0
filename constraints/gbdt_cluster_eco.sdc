# ============================================================================
# gbdt_cluster_eco.sdc : cluster flow constraints, ECO revision
# ============================================================================

source [file join [file dirname [info script]] gbdt_cluster.sdc]

# ECO clock
# As in gbdt_cluster_eco_func.sdc, with scan_en and test_mode left free,
# so that the ECO's repairs see the shift paths too.
create_clock -name clk -period 909 [get_ports clk]

# rst_n is released through its synchronizer, bounded to one clk period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909

# The cdc handshake data settles within one clk period of its request
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 909
# and the same bound holds from clk back to pclk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 909
