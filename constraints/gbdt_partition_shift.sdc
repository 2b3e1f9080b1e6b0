# ============================================================================
# gbdt_partition_shift.sdc : partition constraints in scan shift mode
# ============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] gbdt_partition.sdc]

# ============================================================================
# Scan enable
# ============================================================================

# scan_en is released from the case analysis of the shared file, so that
# its own paths to the SE pins of every scan flop are timed against the
# 10 ns shift clock with the 3.2 ns port budget. test_mode stays high.
unset_case_analysis [get_ports scan_en]
