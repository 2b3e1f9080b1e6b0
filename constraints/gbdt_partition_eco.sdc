# ============================================================================
# gbdt_partition_eco.sdc : partition flow constraints, ECO revision
# ============================================================================

source [file join [file dirname [info script]] gbdt_partition.sdc]

# ECO clock
# As in gbdt_partition_eco_func.sdc, with scan_en and test_mode left free,
# so that the ECO's repairs see the shift paths too.
create_clock -name clk -period 909 [get_ports clk]
