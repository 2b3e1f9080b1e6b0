# ============================================================================
# gbdt_partition.toml : sign-off configuration of the base revision
# ============================================================================

include  = ["signoff/gbdt_partition.limits.toml", "signoff/gbdt_partition_common.toml"]
design   = "designs/gbdt_partition.json"
patience = 4

[files]
synth = "build/gbdt_partition/results/1_2_yosys.v"
odb   = "build/gbdt_partition/results/6_final.odb"
gds   = "build/gbdt_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/gbdt_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gbdt_partition_shift.sdc"]

