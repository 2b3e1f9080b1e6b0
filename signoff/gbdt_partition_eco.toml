# ============================================================================
# gbdt_partition_eco.toml : sign-off configuration of the timing ECO revision
# ============================================================================

include  = ["signoff/gbdt_partition_eco.limits.toml", "signoff/gbdt_partition_common.toml"]
design   = "designs/gbdt_partition.json"
patience = 4

# The ECO round's results. The drop at the ECO clock is judged on the base
# database, with -D.
[vars]
eco_results = "build/gbdt_partition_eco/results"

[files]
synth = "build/gbdt_partition/results/1_2_yosys.v"
odb   = "$eco_results/6_final.odb"
gds   = "$eco_results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gbdt_partition_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gbdt_partition_shift.sdc"]

# Power, and with it the drop, is taken from the workload run at the ECO
# clock.
[power]
workload = "test=workload,seed=1 +period_ns=0.909"

# The ECO round changes sizes, thresholds and buffers on the routed base.
[frozen]
start  = "build/gbdt_partition/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the RTL, floorplan, macros, clock tree and scan chains are frozen for the timing ECO"
