# ============================================================================
# global_route_start.tcl : HB delay cells for the repair after global routing
# ============================================================================

# The platform's *xp* pattern bars the HB delay cells, which the flow sets
# again after this hook. They are freed for the timing repair alone, as in
# the repair after the tree, because BUFx2 took about two buffers for each
# hold endpoint there.
set ::delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
rename ::repair_timing_helper ::flow_repair_timing_helper
proc ::repair_timing_helper {args} {
  unset_dont_use $::delay_cells
  ::flow_repair_timing_helper {*}$args
  set_dont_use $::delay_cells
}
