# ============================================================================
# cts_done.tcl : clock taps, partition clock and trunk delay after CTS
# ============================================================================

source $::env(PROJECT_DIR)/scripts/scan/order_chains_by_leaf.tcl
source $::env(PROJECT_DIR)/flow/common/relocate_clock_buffers.tcl
source $::env(PROJECT_DIR)/flow/common/clock_keepout.tcl
source $::env(PROJECT_DIR)/flow/common/clock_taps.tcl
source $::env(PROJECT_DIR)/flow/gbdt_cluster/branch_feeders.tcl
source $::env(PROJECT_DIR)/flow/common/balance_gates.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + 3 * [$block getDbUnitsPerMicron]}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Insertion delay of the partition's slow view, from its clock tree arc
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *gbdt_partition_*.lib]
set file [open $view]
set text [read $file]
close $file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"} \
    $text -> insertion]} {
  utl::error FLW 962 "no max_clock_tree_path arc in $view"
}

proc add_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Late arrival at the slow corner of the clk registers, and of the
# partitions' own registers through their view
proc clock_gap {insertion} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master] || $master eq "gbdt_partition"} continue
    if {[get_property [lindex [get_property $pin clocks] 0] full_name] ne "clk"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set registers [expr {$total / $count}]
  set total 0.0
  foreach iterm $::detached_partition_clocks {
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/clk"]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set partitions [expr {$total / [llength $::detached_partition_clocks] + $insertion}]
  return [list $registers $partitions]
}

# ============================================================================
# Partition clock
# ============================================================================

# A buffer at the clock port drives a second one at the middle of the four
# partition clock pins, which meet in the middle of the spine. One buffer
# driving the whole wire put the pins 384 ps after the port.
set x 0
set y 0
foreach iterm $::detached_partition_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set x [expr {$x + $pin_x / 4}]
  set y [expr {$y + $pin_y / 4}]
}
set spine_net [new_clock_net clk_partition_spine]
set partition_net [new_clock_net clk_partition]
add_buffer clkbuf_partition_0 BUFx16f_ASAP7_75t_L $port_net $spine_net $port_x $port_y
add_buffer clkbuf_partition_1 BUFx16f_ASAP7_75t_L $spine_net $partition_net $x $y
foreach iterm $::detached_partition_clocks {
  $iterm connect $partition_net
}

# ============================================================================
# Trunk delay
# ============================================================================

# The partitions' registers see the clock through their own tree, so the top
# registers are delayed by a chain in the trunk, common to all of them, until
# their mean meets the partitions' at the slow corner. The chain's last stage
# drives what the port drove.
set core_net [new_clock_net clk_core]
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] eq "clkbuf_partition_0"} continue
  $iterm disconnect
  $iterm connect $core_net
}
set head [add_buffer clkbuf_trunk_0 BUFx12f_ASAP7_75t_L $port_net $core_net $port_x $port_y]

set stages 1
lassign [clock_gap $insertion] registers partitions
utl::info FLW 963 [format "registers %.1f ps, partitions %.1f ps (pin plus %.1f ps) before the trunk delay" \
  $registers $partitions $insertion]
set step 0.0
while {$registers < $partitions - $step / 2 && $stages < 60} {
  set net [new_clock_net clk_trunk_$stages]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  set head [add_buffer clkbuf_trunk_$stages BUFx4f_ASAP7_75t_L $port_net $net $port_x $port_y]
  incr stages
  set before $registers
  lassign [clock_gap $insertion] registers partitions
  set step [expr {$registers - $before}]
}
utl::info FLW 964 [format "%d trunk stages, registers %.1f ps, partitions %.1f ps at the slow corner" \
  $stages $registers $partitions]

global_connect

# ============================================================================
# Constraints and repair
# ============================================================================

# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# The HB delay cells, which the platform's *xp* pattern bars, are freed for
# this repair as in the partition. With BUFx2 alone it took about two
# buffers for each hold endpoint.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# The gated branches leave about 120 ps of skew at SS, so the scan inputs
# need more hold buffers than the default share of a fifth of the cells.
repair_timing_helper -max_buffer_percent 50

detailed_placement
global_connect
utl::info FLW 975 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
