# ============================================================================
# gbdt_cluster.sdc : cluster clocks, modes, crossings and port budgets
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty files. The mode comes
# from gbdt_cluster_func.sdc or gbdt_cluster_shift.sdc. Read alone, as the
# flow does, the file leaves scan_en free so that placement and hold repair
# see the functional and the shift paths in one session.
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode flow
}
set clk_period  [dict get {func 937 shift 10000 flow 937} $mode]
set pclk_period 10000

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Clock pclk
# ============================================================================

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the scan enable and the test mode low, as the tester
# does, so that only capture paths are timed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode holds both high, which also bypasses the reset synchronizers and
# forces every clock gate open, so that only the chains are timed at 10 ns.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The border tables and the ID FIFO have a typical view only, so their delays
# carry twice the OCV derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ============================================================================
# Feature stream (clk)
# ============================================================================

set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tdest s_axis_tlast}]
set_input_delay {*}$clk_outside -max 450 $stream_inputs
set_input_delay {*}$clk_outside -min 0   $stream_inputs

set_output_delay {*}$clk_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0   [get_ports s_axis_tready]

# ============================================================================
# Score stream (clk)
# ============================================================================

set_input_delay {*}$clk_outside -max 450 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0   [get_ports m_axis_tready]

set score_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$clk_outside -max 400 $score_outputs
set_output_delay {*}$clk_outside -min 0   $score_outputs

# ============================================================================
# APB (pclk)
# ============================================================================

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0    $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# ============================================================================
# Scan (clk, and pclk for chain 35)
# ============================================================================

# Scan ports face the chip's test controller and get the same 32% of their
# clock's period as the partition boundary. Chain 35 runs through the pclk
# domain, and no chain mixes clocks.
set clk_boundary  [expr {round(0.32 * $clk_period)}]
set pclk_boundary [expr {round(0.32 * $pclk_period)}]

set clk_scan_inputs  {scan_en test_mode}
set clk_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_scan_inputs  "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}

set_input_delay {*}$clk_outside -max $clk_boundary [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0             [get_ports $clk_scan_inputs]
set_input_delay {*}$pclk_outside -max $pclk_boundary [get_ports {scan_in[35]}]
set_input_delay {*}$pclk_outside -min 0              [get_ports {scan_in[35]}]

set_output_delay {*}$clk_outside -max $clk_boundary [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0             [get_ports $clk_scan_outputs]
set_output_delay {*}$pclk_outside -max $pclk_boundary [get_ports {scan_out[35]}]
set_output_delay {*}$pclk_outside -min 0              [get_ports {scan_out[35]}]

# ============================================================================
# Resets
# ============================================================================

# rst_n and presetn are asserted asynchronously and released through
# reset_sync on each clock that uses them. Their paths into the
# synchronizers and through the reset gates to s_axis_tready, m_axis_tvalid
# and apb_pready are bounded to one period of their clock, and carry no hold
# check, because the assertion is not timed against any edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# The cdc handshakes pass request and acknowledge through two-stage
# synchronizers and hold their data stable meanwhile. Each crossing path is
# bounded to one clk period, so data settles before the request is seen, and
# carries no hold check because the clocks are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The flow leaves scan_en free so that the scan inputs of the flops are
# timed and get hold repair. Its own paths are not timed there, because both
# sign-off modes hold it constant, and at the 937 ps clock its fan-out to
# every scan flop of the top and the partitions misses by up to 290 ps.
if {$mode eq "flow"} {
  set_false_path -from [get_ports scan_en]
}

# test_mode is left free in the flow for the same reason, so that its net to
# every clock gate and partition gets buffers. Held low by case analysis, it
# was left as one unbuffered net, with a slew of 2.4 ns at the clock gates'
# SE pins. Its paths are not timed, since it is static in both sign-off
# modes.
if {$mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
}

# ============================================================================
# Design rules
# ============================================================================

set_max_transition 200 [current_design]
set_max_fanout     32  [current_design]
