# ============================================================================
# flat_timing.tcl : cluster timing across the partition boundary
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# ============================================================================
# Libraries
# ============================================================================

suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gbdt_cluster

set partitions {u_partition0 u_partition1 u_partition2 u_partition3}

proc read_parasitics {partitions} {
  if {$::env(FLAT_TOP_SPEF) eq ""} {
    return
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}

read_parasitics $partitions

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built $::env(FLAT_PROPAGATED)
cd $::env(FLAT_ROOT)
if {$::env(FLAT_REVISION) eq "eco" && $mode eq "func"} {
  source constraints/gbdt_cluster_eco_func.sdc
} else {
  source constraints/gbdt_cluster_$mode.sdc
}

# The partitions' leaf banks and descriptor tables have a typical view only,
# as the partition's own constraints state.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

if {[info exists ::env(FLAT_EXTRA_TCL)] && $::env(FLAT_EXTRA_TCL) ne ""} {
  source $::env(FLAT_EXTRA_TCL)
}

# Loads set by the constraints after the parasitics are only timed once the
# parasitics are read again.
read_parasitics $partitions

# ============================================================================
# Reports
# ============================================================================

# In shift mode the functional inputs of the scan flops are cut by the
# scan enable, so unconstrained endpoints are looked for in func alone.
puts "FLAT setup checks"
if {$mode eq "func"} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
} else {
  check_setup -verbose -no_clock -loops
}

# Drivers without parasitics are listed, and only those with loads count,
# because neither extraction writes a net that nothing reads.
puts "FLAT annotated [expr {$::env(FLAT_TOP_SPEF) ne ""}]"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation

set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $driver]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if {$driver eq ""} {
    lappend loaded "$name (not found)"
    continue
  }
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend loaded $name
  }
}
puts "FLAT unannotated_loaded [llength $loaded] [lrange $loaded 0 9]"

puts "FLAT setup_wns $mode $corner"
report_worst_slack -max -digits 1
puts "FLAT setup_tns $mode $corner"
report_tns -max -digits 1
puts "FLAT hold_wns $mode $corner"
report_worst_slack -min -digits 1
puts "FLAT hold_tns $mode $corner"
report_tns -min -digits 1

puts "FLAT paths $mode $corner"
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1
# Endpoints within 28 ps of a setup miss at the base period would miss the
# ECO revision's 0.909 ns, and are listed for the ECO's run records.
if {$mode eq "func" && $corner eq "SS" && $::env(FLAT_REVISION) eq "base"} {
  puts "FLAT eco_step $mode $corner"
  report_checks -path_delay max -slack_max 28 -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 1
}
puts "FLAT done"
