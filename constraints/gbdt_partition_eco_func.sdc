# ============================================================================
# gbdt_partition_eco_func.sdc : partition constraints in functional mode, ECO
# ============================================================================

source [file join [file dirname [info script]] gbdt_partition_func.sdc]

# ECO clock
# The clock is defined again at 909 ps. A redefinition keeps its
# uncertainty and the port delays, which are the same in both revisions.
create_clock -name clk -period 909 [get_ports clk]
