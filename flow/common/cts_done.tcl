# ============================================================================
# cts_done.tcl : clock taps, propagated constraints and repair after CTS
# ============================================================================

source [file join [file dirname [info script]] ../../scripts/scan/order_chains_by_leaf.tcl]

# The SDC drives the clock port with a BUFx2, which took the wire to the
# tree's two roots to 224 ps of slew against the 200 ps limit. A buffer at
# the pin takes that wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
insert_buffer -net clk -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name clkbuf_port \
  -net_name clk_port -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {$core_south + 0.5}]]

source [file join [file dirname [info script]] relocate_clock_buffers.tcl]
source [file join [file dirname [info script]] feed_clock_cells.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] balance_gates.tcl]

# Scan stitching joins each scan_out port straight to the last flop of its
# chain, whose output also feeds logic. Every output port that is not
# driven by a buffer of its own gets one beside its pin. The port keeps its
# net, and the cells move to a new one: an inner net that kept the port's
# name was written to Verilog as the port bit, which then had two drivers.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 &&
      [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set name [regsub -all {\W+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inner_net [odb::dbNet_create $block port_feed_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {round(($core_south + 0.5) * $dbu)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 978 "[$bterm getName] driven through [$buffer getName]"
}
global_connect

# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# The platform's *xp* pattern also bars the HB delay cells, which give two
# to three times the delay of a BUFx2 for hold. They are freed for this
# repair at LVT and RVT, since BUFx2 alone ran out of the resizer's buffer
# budget (RSZ-0060) at a 20 ps hold margin.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# Setup and hold with the margins of SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN
repair_timing_helper

detailed_placement
global_connect
utl::info FLW 975 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
