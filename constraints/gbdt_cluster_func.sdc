# ============================================================================
# gbdt_cluster_func.sdc : cluster constraints in functional mode
# ============================================================================

set ::sdc_mode func
source [file join [file dirname [info script]] gbdt_cluster.sdc]

# ============================================================================
# Scan inputs
# ============================================================================

# With scan_en low every scan flop takes D, so a value on a scan input is
# never captured. scripts/checks/scan_isolation.py proves this on the routed
# netlist: no scan input reaches a register's next state, a clock gate, a
# macro or an output. The paths from the scan inputs to the chain heads' SI
# pins therefore get two cycles for setup in this mode. Hold stays at the
# same edge, and shift mode times the chains at 10 ns.
set_multicycle_path -setup 2 -from [get_ports scan_in*]
set_multicycle_path -hold  1 -from [get_ports scan_in*]
