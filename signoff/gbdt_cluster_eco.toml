# ============================================================================
# gbdt_cluster_eco.toml : sign-off configuration of the timing ECO revision
# ============================================================================

include  = ["signoff/gbdt_cluster_eco.limits.toml", "signoff/gbdt_cluster_common.toml"]
design   = "design.json"
patience = 4

# The ECO round's results and the ECO partition's hand-off views. The drop
# at the ECO clock is judged on the base database, with -D.
[vars]
eco_results       = "build/gbdt_cluster_eco/results"
partition_lef     = "build/gbdt_partition_eco/views/gbdt_partition.lef"
partition_gds     = "build/gbdt_partition_eco/views/gbdt_partition.gds"
partition_slow    = "build/gbdt_partition_eco/views/gbdt_partition_ss.lib"
partition_typical = "build/gbdt_partition_eco/views/gbdt_partition_tt.lib"
partition_fast    = "build/gbdt_partition_eco/views/gbdt_partition_ff.lib"

[files]
synth = "build/gbdt_cluster/results/1_2_yosys.v"
odb   = "$eco_results/6_final.odb"
gds   = "$eco_results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gbdt_cluster_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gbdt_cluster_shift.sdc"]

# Power, and with it the drop, is taken from the workload run at the ECO
# clock.
[power]
workload = "test=workload,seed=1 +period_ns=0.909"

# The ECO round changes sizes, thresholds and buffers on the routed base.
[frozen]
start  = "build/gbdt_cluster/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the RTL, floorplan, macros, clock tree and scan chains are frozen for the timing ECO"
