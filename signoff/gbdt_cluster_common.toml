# ============================================================================
# gbdt_cluster_common.toml : sign-off settings of both revisions
# ============================================================================

# ----------------------------------------------------------------------------
# port budgets
# ----------------------------------------------------------------------------

# Scan and test ports face the chip's test controller with 32% of their
# clock's period, as at the partition boundary. The clocks and resets get
# only the driver.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Shift mode keeps the functional budgets at the 10 ns shift clock.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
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
name = "gbdt_partition"
lef  = "$partition_lef"
gds  = "$partition_gds"
lib  = { slow = "$partition_slow", typical = "$partition_typical", fast = "$partition_fast" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme  = "reset"
modes   = ["func"]
from    = ["rst_n"]
to      = ["u_core_reset.u_reset_sync.meta", "u_core_reset.u_reset_sync.stable",
           "u_cdc.u_core_reset_sync.meta", "u_cdc.u_core_reset_sync.stable"]
reason  = "the core reset is asserted asynchronously and released through reset_sync on clk and on pclk. On clk the output gates s_axis_tready and m_axis_tvalid and feeds two plain flops, which give every clk decision. On pclk it gates STATUS[0] and feeds two plain flops, which give every pclk decision"

[[crossing]]
scheme  = "reset"
modes   = ["func"]
from    = ["presetn"]
to      = ["u_apb_regs.u_preset_sync.meta", "u_apb_regs.u_preset_sync.stable",
           "u_core_reset.u_apb_reset_sync.meta", "u_core_reset.u_apb_reset_sync.stable"]
reason  = "the APB reset is asserted asynchronously and released through reset_sync on pclk and on clk. On pclk the output gates apb_pready and feeds two plain flops, which reset the register block and the APB side of the handshake. On clk it feeds two plain flops, which with the core reset's clear the held table beats at power-up"

# In shift mode test_mode bypasses the reset synchronizers, and scan_en is
# free so that its own net is timed, so both resets reach the capture
# logic directly. The tester holds both resets deasserted while it shifts
# and captures, and changes them only between scan sequences.
[[crossing]]
scheme  = "other"
modes   = ["shift"]
from    = ["rst_n", "presetn"]
reason  = "test mode bypasses the reset synchronizers, and the tester holds both resets deasserted throughout a scan sequence"

[[crossing]]
scheme  = "synchroniser"
from    = ["u_cdc.handshake_acknowledge", "u_cdc.config_valid"]
reason  = "the core's acknowledge and its configuration-valid level, each through sync_2ff on pclk. The acknowledge copy is cleared by the APB reset and the configuration-valid copy by the core reset's pclk copy"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cdc.handshake_request"]
gated_by = ["u_core_reset.table_clear"]
reason   = "the APB side's request through sync_2ff on clk, cleared only at power-up, while both resets are asserted, so that the core side sees every fall of the request through a core reset and answers each request once. Its output feeds the core side's acknowledge, which a core reset leaves as it is, and the answer, taken only out of core reset"

[[crossing]]
scheme  = "qualified"
from    = ["u_cdc.operation", "u_cdc.operation_index", "u_cdc.operation_data"]
reason  = "held by the APB side from the request until the acknowledge is seen, and taken on clk only when the synchronized request rises"

[[crossing]]
scheme  = "qualified"
from    = ["u_cdc.acknowledge_data", "u_cdc.acknowledge_error"]
reason  = "held by the core side from the acknowledge until the request falls, and taken on pclk only when the synchronized acknowledge rises"

# ----------------------------------------------------------------------------
# structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]",
          "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB4 signals of the full port that the registers do not use: the protection type is ignored, and the only writable register is 16 bits wide"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tlast"]
reason = "every score leaves in a one-beat packet, so tlast is always 1"

# ----------------------------------------------------------------------------
# power
# ----------------------------------------------------------------------------

# Feed points on the M9 straps under a 40 um bump grid of each rail, five
# under each 16 um pad, written by flow/gbdt_cluster/bump_sources.py from the
# top's floorplan (make top-bumps).
[power]
# VDD: 66 bumps at 40 um, 318 points
sources.VDD = [
  ["M9", 9.000, 1.865],
  ["M9", 9.000, 5.065],
  ["M9", 9.000, 8.265],
  ["M9", 9.000, 11.465],
  ["M9", 9.000, 38.665],
  ["M9", 9.000, 41.865],
  ["M9", 9.000, 45.065],
  ["M9", 9.000, 48.265],
  ["M9", 9.000, 51.465],
  ["M9", 9.000, 78.665],
  ["M9", 9.000, 81.865],
  ["M9", 9.000, 85.065],
  ["M9", 9.000, 88.265],
  ["M9", 9.000, 91.465],
  ["M9", 9.000, 118.665],
  ["M9", 9.000, 121.865],
  ["M9", 9.000, 125.065],
  ["M9", 9.000, 128.265],
  ["M9", 9.000, 131.465],
  ["M9", 9.000, 158.665],
  ["M9", 9.000, 161.865],
  ["M9", 9.000, 165.065],
  ["M9", 9.000, 168.265],
  ["M9", 9.000, 171.465],
  ["M9", 9.000, 198.665],
  ["M9", 9.000, 201.865],
  ["M9", 9.000, 205.065],
  ["M9", 9.000, 208.265],
  ["M9", 9.000, 211.465],
  ["M9", 9.000, 238.665],
  ["M9", 9.000, 241.865],
  ["M9", 9.000, 245.065],
  ["M9", 9.000, 248.265],
  ["M9", 9.000, 251.465],
  ["M9", 9.000, 278.665],
  ["M9", 9.000, 281.865],
  ["M9", 9.000, 285.065],
  ["M9", 9.000, 288.265],
  ["M9", 9.000, 291.465],
  ["M9", 9.000, 318.665],
  ["M9", 9.000, 321.865],
  ["M9", 9.000, 325.065],
  ["M9", 9.000, 328.265],
  ["M9", 9.000, 331.465],
  ["M9", 9.000, 358.665],
  ["M9", 9.000, 361.865],
  ["M9", 9.000, 365.065],
  ["M9", 9.000, 368.265],
  ["M9", 9.000, 371.465],
  ["M9", 9.000, 398.665],
  ["M9", 9.000, 401.865],
  ["M9", 9.000, 405.065],
  ["M9", 9.000, 408.265],
  ["M9", 39.000, 1.865],
  ["M9", 39.000, 5.065],
  ["M9", 39.000, 8.265],
  ["M9", 39.000, 11.465],
  ["M9", 39.000, 38.665],
  ["M9", 39.000, 41.865],
  ["M9", 39.000, 45.065],
  ["M9", 39.000, 48.265],
  ["M9", 39.000, 51.465],
  ["M9", 39.000, 78.665],
  ["M9", 39.000, 81.865],
  ["M9", 39.000, 85.065],
  ["M9", 39.000, 88.265],
  ["M9", 39.000, 91.465],
  ["M9", 39.000, 118.665],
  ["M9", 39.000, 121.865],
  ["M9", 39.000, 125.065],
  ["M9", 39.000, 128.265],
  ["M9", 39.000, 131.465],
  ["M9", 39.000, 158.665],
  ["M9", 39.000, 161.865],
  ["M9", 39.000, 165.065],
  ["M9", 39.000, 168.265],
  ["M9", 39.000, 171.465],
  ["M9", 39.000, 198.665],
  ["M9", 39.000, 201.865],
  ["M9", 39.000, 205.065],
  ["M9", 39.000, 208.265],
  ["M9", 39.000, 211.465],
  ["M9", 39.000, 238.665],
  ["M9", 39.000, 241.865],
  ["M9", 39.000, 245.065],
  ["M9", 39.000, 248.265],
  ["M9", 39.000, 251.465],
  ["M9", 39.000, 278.665],
  ["M9", 39.000, 281.865],
  ["M9", 39.000, 285.065],
  ["M9", 39.000, 288.265],
  ["M9", 39.000, 291.465],
  ["M9", 39.000, 318.665],
  ["M9", 39.000, 321.865],
  ["M9", 39.000, 325.065],
  ["M9", 39.000, 328.265],
  ["M9", 39.000, 331.465],
  ["M9", 39.000, 358.665],
  ["M9", 39.000, 361.865],
  ["M9", 39.000, 365.065],
  ["M9", 39.000, 368.265],
  ["M9", 39.000, 371.465],
  ["M9", 39.000, 398.665],
  ["M9", 39.000, 401.865],
  ["M9", 39.000, 405.065],
  ["M9", 39.000, 408.265],
  ["M9", 79.000, 1.865],
  ["M9", 79.000, 5.065],
  ["M9", 79.000, 8.265],
  ["M9", 79.000, 11.465],
  ["M9", 79.000, 38.665],
  ["M9", 79.000, 41.865],
  ["M9", 79.000, 45.065],
  ["M9", 79.000, 48.265],
  ["M9", 79.000, 51.465],
  ["M9", 79.000, 78.665],
  ["M9", 79.000, 81.865],
  ["M9", 79.000, 85.065],
  ["M9", 79.000, 88.265],
  ["M9", 79.000, 91.465],
  ["M9", 79.000, 118.665],
  ["M9", 79.000, 121.865],
  ["M9", 79.000, 125.065],
  ["M9", 79.000, 128.265],
  ["M9", 79.000, 131.465],
  ["M9", 79.000, 158.665],
  ["M9", 79.000, 161.865],
  ["M9", 79.000, 165.065],
  ["M9", 79.000, 168.265],
  ["M9", 79.000, 171.465],
  ["M9", 79.000, 198.665],
  ["M9", 79.000, 201.865],
  ["M9", 79.000, 205.065],
  ["M9", 79.000, 208.265],
  ["M9", 79.000, 211.465],
  ["M9", 79.000, 238.665],
  ["M9", 79.000, 241.865],
  ["M9", 79.000, 245.065],
  ["M9", 79.000, 248.265],
  ["M9", 79.000, 251.465],
  ["M9", 79.000, 278.665],
  ["M9", 79.000, 281.865],
  ["M9", 79.000, 285.065],
  ["M9", 79.000, 288.265],
  ["M9", 79.000, 291.465],
  ["M9", 79.000, 318.665],
  ["M9", 79.000, 321.865],
  ["M9", 79.000, 325.065],
  ["M9", 79.000, 328.265],
  ["M9", 79.000, 331.465],
  ["M9", 79.000, 358.665],
  ["M9", 79.000, 361.865],
  ["M9", 79.000, 365.065],
  ["M9", 79.000, 368.265],
  ["M9", 79.000, 371.465],
  ["M9", 79.000, 398.665],
  ["M9", 79.000, 401.865],
  ["M9", 79.000, 405.065],
  ["M9", 79.000, 408.265],
  ["M9", 119.000, 1.865],
  ["M9", 119.000, 5.065],
  ["M9", 119.000, 8.265],
  ["M9", 119.000, 11.465],
  ["M9", 119.000, 38.665],
  ["M9", 119.000, 41.865],
  ["M9", 119.000, 45.065],
  ["M9", 119.000, 48.265],
  ["M9", 119.000, 51.465],
  ["M9", 119.000, 78.665],
  ["M9", 119.000, 81.865],
  ["M9", 119.000, 85.065],
  ["M9", 119.000, 88.265],
  ["M9", 119.000, 91.465],
  ["M9", 119.000, 118.665],
  ["M9", 119.000, 121.865],
  ["M9", 119.000, 125.065],
  ["M9", 119.000, 128.265],
  ["M9", 119.000, 131.465],
  ["M9", 119.000, 158.665],
  ["M9", 119.000, 161.865],
  ["M9", 119.000, 165.065],
  ["M9", 119.000, 168.265],
  ["M9", 119.000, 171.465],
  ["M9", 119.000, 198.665],
  ["M9", 119.000, 201.865],
  ["M9", 119.000, 205.065],
  ["M9", 119.000, 208.265],
  ["M9", 119.000, 211.465],
  ["M9", 119.000, 238.665],
  ["M9", 119.000, 241.865],
  ["M9", 119.000, 245.065],
  ["M9", 119.000, 248.265],
  ["M9", 119.000, 251.465],
  ["M9", 119.000, 278.665],
  ["M9", 119.000, 281.865],
  ["M9", 119.000, 285.065],
  ["M9", 119.000, 288.265],
  ["M9", 119.000, 291.465],
  ["M9", 119.000, 318.665],
  ["M9", 119.000, 321.865],
  ["M9", 119.000, 325.065],
  ["M9", 119.000, 328.265],
  ["M9", 119.000, 331.465],
  ["M9", 119.000, 358.665],
  ["M9", 119.000, 361.865],
  ["M9", 119.000, 365.065],
  ["M9", 119.000, 368.265],
  ["M9", 119.000, 371.465],
  ["M9", 119.000, 398.665],
  ["M9", 119.000, 401.865],
  ["M9", 119.000, 405.065],
  ["M9", 119.000, 408.265],
  ["M9", 159.000, 1.865],
  ["M9", 159.000, 5.065],
  ["M9", 159.000, 8.265],
  ["M9", 159.000, 11.465],
  ["M9", 159.000, 38.665],
  ["M9", 159.000, 41.865],
  ["M9", 159.000, 45.065],
  ["M9", 159.000, 48.265],
  ["M9", 159.000, 51.465],
  ["M9", 159.000, 78.665],
  ["M9", 159.000, 81.865],
  ["M9", 159.000, 85.065],
  ["M9", 159.000, 88.265],
  ["M9", 159.000, 91.465],
  ["M9", 159.000, 118.665],
  ["M9", 159.000, 121.865],
  ["M9", 159.000, 125.065],
  ["M9", 159.000, 128.265],
  ["M9", 159.000, 131.465],
  ["M9", 159.000, 158.665],
  ["M9", 159.000, 161.865],
  ["M9", 159.000, 165.065],
  ["M9", 159.000, 168.265],
  ["M9", 159.000, 171.465],
  ["M9", 159.000, 198.665],
  ["M9", 159.000, 201.865],
  ["M9", 159.000, 205.065],
  ["M9", 159.000, 208.265],
  ["M9", 159.000, 211.465],
  ["M9", 159.000, 238.665],
  ["M9", 159.000, 241.865],
  ["M9", 159.000, 245.065],
  ["M9", 159.000, 248.265],
  ["M9", 159.000, 251.465],
  ["M9", 159.000, 278.665],
  ["M9", 159.000, 281.865],
  ["M9", 159.000, 285.065],
  ["M9", 159.000, 288.265],
  ["M9", 159.000, 291.465],
  ["M9", 159.000, 318.665],
  ["M9", 159.000, 321.865],
  ["M9", 159.000, 325.065],
  ["M9", 159.000, 328.265],
  ["M9", 159.000, 331.465],
  ["M9", 159.000, 358.665],
  ["M9", 159.000, 361.865],
  ["M9", 159.000, 365.065],
  ["M9", 159.000, 368.265],
  ["M9", 159.000, 371.465],
  ["M9", 159.000, 398.665],
  ["M9", 159.000, 401.865],
  ["M9", 159.000, 405.065],
  ["M9", 159.000, 408.265],
  ["M9", 199.000, 1.865],
  ["M9", 199.000, 5.065],
  ["M9", 199.000, 8.265],
  ["M9", 199.000, 11.465],
  ["M9", 199.000, 38.665],
  ["M9", 199.000, 41.865],
  ["M9", 199.000, 45.065],
  ["M9", 199.000, 48.265],
  ["M9", 199.000, 51.465],
  ["M9", 199.000, 78.665],
  ["M9", 199.000, 81.865],
  ["M9", 199.000, 85.065],
  ["M9", 199.000, 88.265],
  ["M9", 199.000, 91.465],
  ["M9", 199.000, 118.665],
  ["M9", 199.000, 121.865],
  ["M9", 199.000, 125.065],
  ["M9", 199.000, 128.265],
  ["M9", 199.000, 131.465],
  ["M9", 199.000, 158.665],
  ["M9", 199.000, 161.865],
  ["M9", 199.000, 165.065],
  ["M9", 199.000, 168.265],
  ["M9", 199.000, 171.465],
  ["M9", 199.000, 198.665],
  ["M9", 199.000, 201.865],
  ["M9", 199.000, 205.065],
  ["M9", 199.000, 208.265],
  ["M9", 199.000, 211.465],
  ["M9", 199.000, 238.665],
  ["M9", 199.000, 241.865],
  ["M9", 199.000, 245.065],
  ["M9", 199.000, 248.265],
  ["M9", 199.000, 251.465],
  ["M9", 199.000, 278.665],
  ["M9", 199.000, 281.865],
  ["M9", 199.000, 285.065],
  ["M9", 199.000, 288.265],
  ["M9", 199.000, 291.465],
  ["M9", 199.000, 318.665],
  ["M9", 199.000, 321.865],
  ["M9", 199.000, 325.065],
  ["M9", 199.000, 328.265],
  ["M9", 199.000, 331.465],
  ["M9", 199.000, 358.665],
  ["M9", 199.000, 361.865],
  ["M9", 199.000, 365.065],
  ["M9", 199.000, 368.265],
  ["M9", 199.000, 371.465],
  ["M9", 199.000, 398.665],
  ["M9", 199.000, 401.865],
  ["M9", 199.000, 405.065],
  ["M9", 199.000, 408.265],
]
# VSS: 60 bumps at 40 um, 300 points
sources.VSS = [
  ["M9", 4.000, 18.665],
  ["M9", 4.000, 21.865],
  ["M9", 4.000, 25.065],
  ["M9", 4.000, 28.265],
  ["M9", 4.000, 31.465],
  ["M9", 4.000, 58.665],
  ["M9", 4.000, 61.865],
  ["M9", 4.000, 65.065],
  ["M9", 4.000, 68.265],
  ["M9", 4.000, 71.465],
  ["M9", 4.000, 98.665],
  ["M9", 4.000, 101.865],
  ["M9", 4.000, 105.065],
  ["M9", 4.000, 108.265],
  ["M9", 4.000, 111.465],
  ["M9", 4.000, 138.665],
  ["M9", 4.000, 141.865],
  ["M9", 4.000, 145.065],
  ["M9", 4.000, 148.265],
  ["M9", 4.000, 151.465],
  ["M9", 4.000, 178.665],
  ["M9", 4.000, 181.865],
  ["M9", 4.000, 185.065],
  ["M9", 4.000, 188.265],
  ["M9", 4.000, 191.465],
  ["M9", 4.000, 218.665],
  ["M9", 4.000, 221.865],
  ["M9", 4.000, 225.065],
  ["M9", 4.000, 228.265],
  ["M9", 4.000, 231.465],
  ["M9", 4.000, 258.665],
  ["M9", 4.000, 261.865],
  ["M9", 4.000, 265.065],
  ["M9", 4.000, 268.265],
  ["M9", 4.000, 271.465],
  ["M9", 4.000, 298.665],
  ["M9", 4.000, 301.865],
  ["M9", 4.000, 305.065],
  ["M9", 4.000, 308.265],
  ["M9", 4.000, 311.465],
  ["M9", 4.000, 338.665],
  ["M9", 4.000, 341.865],
  ["M9", 4.000, 345.065],
  ["M9", 4.000, 348.265],
  ["M9", 4.000, 351.465],
  ["M9", 4.000, 378.665],
  ["M9", 4.000, 381.865],
  ["M9", 4.000, 385.065],
  ["M9", 4.000, 388.265],
  ["M9", 4.000, 391.465],
  ["M9", 44.000, 18.665],
  ["M9", 44.000, 21.865],
  ["M9", 44.000, 25.065],
  ["M9", 44.000, 28.265],
  ["M9", 44.000, 31.465],
  ["M9", 44.000, 58.665],
  ["M9", 44.000, 61.865],
  ["M9", 44.000, 65.065],
  ["M9", 44.000, 68.265],
  ["M9", 44.000, 71.465],
  ["M9", 44.000, 98.665],
  ["M9", 44.000, 101.865],
  ["M9", 44.000, 105.065],
  ["M9", 44.000, 108.265],
  ["M9", 44.000, 111.465],
  ["M9", 44.000, 138.665],
  ["M9", 44.000, 141.865],
  ["M9", 44.000, 145.065],
  ["M9", 44.000, 148.265],
  ["M9", 44.000, 151.465],
  ["M9", 44.000, 178.665],
  ["M9", 44.000, 181.865],
  ["M9", 44.000, 185.065],
  ["M9", 44.000, 188.265],
  ["M9", 44.000, 191.465],
  ["M9", 44.000, 218.665],
  ["M9", 44.000, 221.865],
  ["M9", 44.000, 225.065],
  ["M9", 44.000, 228.265],
  ["M9", 44.000, 231.465],
  ["M9", 44.000, 258.665],
  ["M9", 44.000, 261.865],
  ["M9", 44.000, 265.065],
  ["M9", 44.000, 268.265],
  ["M9", 44.000, 271.465],
  ["M9", 44.000, 298.665],
  ["M9", 44.000, 301.865],
  ["M9", 44.000, 305.065],
  ["M9", 44.000, 308.265],
  ["M9", 44.000, 311.465],
  ["M9", 44.000, 338.665],
  ["M9", 44.000, 341.865],
  ["M9", 44.000, 345.065],
  ["M9", 44.000, 348.265],
  ["M9", 44.000, 351.465],
  ["M9", 44.000, 378.665],
  ["M9", 44.000, 381.865],
  ["M9", 44.000, 385.065],
  ["M9", 44.000, 388.265],
  ["M9", 44.000, 391.465],
  ["M9", 84.000, 18.665],
  ["M9", 84.000, 21.865],
  ["M9", 84.000, 25.065],
  ["M9", 84.000, 28.265],
  ["M9", 84.000, 31.465],
  ["M9", 84.000, 58.665],
  ["M9", 84.000, 61.865],
  ["M9", 84.000, 65.065],
  ["M9", 84.000, 68.265],
  ["M9", 84.000, 71.465],
  ["M9", 84.000, 98.665],
  ["M9", 84.000, 101.865],
  ["M9", 84.000, 105.065],
  ["M9", 84.000, 108.265],
  ["M9", 84.000, 111.465],
  ["M9", 84.000, 138.665],
  ["M9", 84.000, 141.865],
  ["M9", 84.000, 145.065],
  ["M9", 84.000, 148.265],
  ["M9", 84.000, 151.465],
  ["M9", 84.000, 178.665],
  ["M9", 84.000, 181.865],
  ["M9", 84.000, 185.065],
  ["M9", 84.000, 188.265],
  ["M9", 84.000, 191.465],
  ["M9", 84.000, 218.665],
  ["M9", 84.000, 221.865],
  ["M9", 84.000, 225.065],
  ["M9", 84.000, 228.265],
  ["M9", 84.000, 231.465],
  ["M9", 84.000, 258.665],
  ["M9", 84.000, 261.865],
  ["M9", 84.000, 265.065],
  ["M9", 84.000, 268.265],
  ["M9", 84.000, 271.465],
  ["M9", 84.000, 298.665],
  ["M9", 84.000, 301.865],
  ["M9", 84.000, 305.065],
  ["M9", 84.000, 308.265],
  ["M9", 84.000, 311.465],
  ["M9", 84.000, 338.665],
  ["M9", 84.000, 341.865],
  ["M9", 84.000, 345.065],
  ["M9", 84.000, 348.265],
  ["M9", 84.000, 351.465],
  ["M9", 84.000, 378.665],
  ["M9", 84.000, 381.865],
  ["M9", 84.000, 385.065],
  ["M9", 84.000, 388.265],
  ["M9", 84.000, 391.465],
  ["M9", 124.000, 18.665],
  ["M9", 124.000, 21.865],
  ["M9", 124.000, 25.065],
  ["M9", 124.000, 28.265],
  ["M9", 124.000, 31.465],
  ["M9", 124.000, 58.665],
  ["M9", 124.000, 61.865],
  ["M9", 124.000, 65.065],
  ["M9", 124.000, 68.265],
  ["M9", 124.000, 71.465],
  ["M9", 124.000, 98.665],
  ["M9", 124.000, 101.865],
  ["M9", 124.000, 105.065],
  ["M9", 124.000, 108.265],
  ["M9", 124.000, 111.465],
  ["M9", 124.000, 138.665],
  ["M9", 124.000, 141.865],
  ["M9", 124.000, 145.065],
  ["M9", 124.000, 148.265],
  ["M9", 124.000, 151.465],
  ["M9", 124.000, 178.665],
  ["M9", 124.000, 181.865],
  ["M9", 124.000, 185.065],
  ["M9", 124.000, 188.265],
  ["M9", 124.000, 191.465],
  ["M9", 124.000, 218.665],
  ["M9", 124.000, 221.865],
  ["M9", 124.000, 225.065],
  ["M9", 124.000, 228.265],
  ["M9", 124.000, 231.465],
  ["M9", 124.000, 258.665],
  ["M9", 124.000, 261.865],
  ["M9", 124.000, 265.065],
  ["M9", 124.000, 268.265],
  ["M9", 124.000, 271.465],
  ["M9", 124.000, 298.665],
  ["M9", 124.000, 301.865],
  ["M9", 124.000, 305.065],
  ["M9", 124.000, 308.265],
  ["M9", 124.000, 311.465],
  ["M9", 124.000, 338.665],
  ["M9", 124.000, 341.865],
  ["M9", 124.000, 345.065],
  ["M9", 124.000, 348.265],
  ["M9", 124.000, 351.465],
  ["M9", 124.000, 378.665],
  ["M9", 124.000, 381.865],
  ["M9", 124.000, 385.065],
  ["M9", 124.000, 388.265],
  ["M9", 124.000, 391.465],
  ["M9", 164.000, 18.665],
  ["M9", 164.000, 21.865],
  ["M9", 164.000, 25.065],
  ["M9", 164.000, 28.265],
  ["M9", 164.000, 31.465],
  ["M9", 164.000, 58.665],
  ["M9", 164.000, 61.865],
  ["M9", 164.000, 65.065],
  ["M9", 164.000, 68.265],
  ["M9", 164.000, 71.465],
  ["M9", 164.000, 98.665],
  ["M9", 164.000, 101.865],
  ["M9", 164.000, 105.065],
  ["M9", 164.000, 108.265],
  ["M9", 164.000, 111.465],
  ["M9", 164.000, 138.665],
  ["M9", 164.000, 141.865],
  ["M9", 164.000, 145.065],
  ["M9", 164.000, 148.265],
  ["M9", 164.000, 151.465],
  ["M9", 164.000, 178.665],
  ["M9", 164.000, 181.865],
  ["M9", 164.000, 185.065],
  ["M9", 164.000, 188.265],
  ["M9", 164.000, 191.465],
  ["M9", 164.000, 218.665],
  ["M9", 164.000, 221.865],
  ["M9", 164.000, 225.065],
  ["M9", 164.000, 228.265],
  ["M9", 164.000, 231.465],
  ["M9", 164.000, 258.665],
  ["M9", 164.000, 261.865],
  ["M9", 164.000, 265.065],
  ["M9", 164.000, 268.265],
  ["M9", 164.000, 271.465],
  ["M9", 164.000, 298.665],
  ["M9", 164.000, 301.865],
  ["M9", 164.000, 305.065],
  ["M9", 164.000, 308.265],
  ["M9", 164.000, 311.465],
  ["M9", 164.000, 338.665],
  ["M9", 164.000, 341.865],
  ["M9", 164.000, 345.065],
  ["M9", 164.000, 348.265],
  ["M9", 164.000, 351.465],
  ["M9", 164.000, 378.665],
  ["M9", 164.000, 381.865],
  ["M9", 164.000, 385.065],
  ["M9", 164.000, 388.265],
  ["M9", 164.000, 391.465],
  ["M9", 194.000, 18.665],
  ["M9", 194.000, 21.865],
  ["M9", 194.000, 25.065],
  ["M9", 194.000, 28.265],
  ["M9", 194.000, 31.465],
  ["M9", 194.000, 58.665],
  ["M9", 194.000, 61.865],
  ["M9", 194.000, 65.065],
  ["M9", 194.000, 68.265],
  ["M9", 194.000, 71.465],
  ["M9", 194.000, 98.665],
  ["M9", 194.000, 101.865],
  ["M9", 194.000, 105.065],
  ["M9", 194.000, 108.265],
  ["M9", 194.000, 111.465],
  ["M9", 194.000, 138.665],
  ["M9", 194.000, 141.865],
  ["M9", 194.000, 145.065],
  ["M9", 194.000, 148.265],
  ["M9", 194.000, 151.465],
  ["M9", 194.000, 178.665],
  ["M9", 194.000, 181.865],
  ["M9", 194.000, 185.065],
  ["M9", 194.000, 188.265],
  ["M9", 194.000, 191.465],
  ["M9", 194.000, 218.665],
  ["M9", 194.000, 221.865],
  ["M9", 194.000, 225.065],
  ["M9", 194.000, 228.265],
  ["M9", 194.000, 231.465],
  ["M9", 194.000, 258.665],
  ["M9", 194.000, 261.865],
  ["M9", 194.000, 265.065],
  ["M9", 194.000, 268.265],
  ["M9", 194.000, 271.465],
  ["M9", 194.000, 298.665],
  ["M9", 194.000, 301.865],
  ["M9", 194.000, 305.065],
  ["M9", 194.000, 308.265],
  ["M9", 194.000, 311.465],
  ["M9", 194.000, 338.665],
  ["M9", 194.000, 341.865],
  ["M9", 194.000, 345.065],
  ["M9", 194.000, 348.265],
  ["M9", 194.000, 351.465],
  ["M9", 194.000, 378.665],
  ["M9", 194.000, 381.865],
  ["M9", 194.000, 385.065],
  ["M9", 194.000, 388.265],
  ["M9", 194.000, 391.465],
]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains are stitched after it"
