# ============================================================================
# gbdt_partition_common.toml : sign-off settings of both revisions
# ============================================================================

# ----------------------------------------------------------------------------
# port budgets
# ----------------------------------------------------------------------------

# Every boundary crossing is a register-to-register path. The top's register
# and its wire across the channel take 300 ps of the 912 ps left after
# uncertainty, and the partition keeps the rest.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# top-level memories, for the cluster testbench that tests the partition
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains are stitched after it"
