# ============================================================================
# balance_after_global_route.tcl : gate branches trimmed on routing guides
# ============================================================================

# The tree is balanced on placement estimates with clock wires on M5. Routed,
# a branch whose nets detour or take thinner layers arrives up to 37 ps later
# than estimated. This session routes the clock-tree database globally, trims
# the branches again on the guides' parasitics and writes the result as the
# global-routing stage's input, which the flow then routes from the start.
# It runs in a session of its own, since a second global route in one
# session leaves the parasitics inconsistent for repair_design (EST-0104).
set flow_common [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $flow_common/clock_tree_procs.tcl
set block [ord::get_db_block]
set ::tap_fanout_limit 32

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
set ::clock_parasitics global_routing
estimate_clock_parasitics

# ============================================================================
# Register tree
# ============================================================================

# The register tree starts at CLOCK_TREE_ROOT, or at the clock port. Delay
# buffers ahead of the gates and the SRAMs' own buffers are no taps.
set root_name clk
if {[info exists ::env(CLOCK_TREE_ROOT)]} {
  set root_name $::env(CLOCK_TREE_ROOT)
}
set root_net [$block findNet $root_name]
if {$root_net eq "NULL"} {
  utl::error FLW 995 "no clock tree root net $root_name"
}
lassign [walk_tree $root_net] tree_nets tree_sinks
set ::tree_nets {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$net eq $root_net || $driver eq "NULL"} continue
  if {[regexp {^(clkdelay_|clkbuf_macro_|clkbuf_branch_)} [[$driver getInst] getName]]} continue
  lappend ::tree_nets $net
}

set gates {}
set registers {}
foreach iterm $tree_sinks {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} continue
  if {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
utl::info FLW 996 [format "%d ungated registers, %d gates, mean clock arrival %.1f ps on the guides" \
  [llength $registers] [llength $gates] [mean_arrival $registers]]

source $flow_common/balance_gates.tcl

foreach gate $gates {
  set sinks [lindex [walk_tree [[output_iterm [$gate getInst]] getNet]] 1]
  utl::info FLW 997 [format "%-48s %+6.1f ps from the target on the guides" [pin_name $gate] \
    [expr {[mean_arrival $sinks] - $register_mean}]]
}

if {[info exists ::env(TRUNK_BALANCE_TCL)]} {
  source $::env(TRUNK_BALANCE_TCL)
}

detailed_placement
global_connect
utl::info FLW 998 "Placement violations [check_placement -verbose]."
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
