# ============================================================================
# gbdt_cluster.toml : sign-off configuration of the base revision
# ============================================================================

include  = ["signoff/gbdt_cluster.limits.toml", "signoff/gbdt_cluster_common.toml"]
design   = "design.json"
patience = 4

# The partition's hand-off views. An early run before they exist points these
# at the top's early views, with -D.
[vars]
partition_lef     = "build/gbdt_partition/views/gbdt_partition.lef"
partition_gds     = "build/gbdt_partition/views/gbdt_partition.gds"
partition_slow    = "build/gbdt_partition/views/gbdt_partition_ss.lib"
partition_typical = "build/gbdt_partition/views/gbdt_partition_tt.lib"
partition_fast    = "build/gbdt_partition/views/gbdt_partition_ff.lib"

[files]
synth = "build/gbdt_cluster/results/1_2_yosys.v"
odb   = "build/gbdt_cluster/results/6_final.odb"
gds   = "build/gbdt_cluster/results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gbdt_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gbdt_cluster_shift.sdc"]

