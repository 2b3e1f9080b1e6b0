# ============================================================================
# balance_trunk.tcl : gate branches and trunk trimmed again on the guides
# ============================================================================

# Sourced at the end of balance_after_global_route.tcl, whose gates,
# registers and procedures it uses.

# ============================================================================
# Estimates on the guides
# ============================================================================

# The nets that a trim created or changed are routed again before each
# estimate. A new net has no guide and a changed one keeps its old route, so
# the first trim swung from round to round (worst branch 64, 58, 39, 30, 46,
# 41, 28 and 48 ps off) and left branches up to 47 ps late once the result
# was routed again.
proc estimate_clock_parasitics {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# Far gate branches get their feeders before each estimate, those that the
# first trim made among them.
source $::env(PROJECT_DIR)/flow/gbdt_cluster/branch_feeders.tcl

# A tap far from its pin drives a long wire whose delay moves with every
# reroute (a score FIFO gate 108 um from its leaf buffer came out 45 ps
# late). Each micron counts as 0.3 ps, and a tap later than wanted counts
# twice, since a trim can delay a branch but not advance it.
proc best_tap {iterm target} {
  set best {}
  foreach net $::tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[load_count $net] >= $::tap_fanout_limit} continue
    set error [expr {[late_arrival $driver] - $target}]
    set cost [expr {($error > 0 ? 2.0 * $error : -0.5 * $error) + 0.3 * [distance $iterm [$driver getInst]]}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net] }
  }
  return [lindex $best 1]
}

# The first trim destroyed nets outside incremental mode, and ending an
# incremental route over them crashed the router, so the block is routed
# again from the start first.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental
estimate_clock_parasitics

# ============================================================================
# Gate taps
# ============================================================================

# The session's list of taps comes out empty, because its walk of the tree
# and the list share one global name, so late gates could not move to an
# earlier tap in the first trim. The list is made again here.
lassign [walk_tree $root_net] walked_nets
set ::tree_nets {}
foreach net $walked_nets {
  set driver [$net getFirstOutput]
  if {$net eq $root_net || $driver eq "NULL"} continue
  if {[regexp {^(clkdelay_|clkbuf_macro_|clkbuf_branch_)} [[$driver getInst] getName]]} continue
  lappend ::tree_nets $net
}
utl::info FLW 948 "[llength $::tree_nets] register tree nets as taps"

# A gate more than 40 um from its tap, or the head of its delay chain, moves
# to a nearer tap of about the same arrival. The second trim then delays it
# where needed.
set moved 0
foreach gate $gates {
  set pin $gate
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]]} break
    if {[llength [[$pin getNet] getITerms]] != 2} break
    set pin [[$driver getInst] findITerm A]
  }
  if {$driver eq "NULL" || [distance $pin [$driver getInst]] <= 40.0} continue
  set net [best_tap $pin [late_arrival $driver]]
  if {$net eq [$pin getNet]} continue
  $pin disconnect
  $pin connect $net
  incr moved
}
utl::info FLW 947 "$moved gates moved to taps within reach"
estimate_clock_parasitics

# ============================================================================
# Second trim
# ============================================================================

source $flow_common/balance_gates.tcl

# ============================================================================
# Trunk
# ============================================================================

# The trunk chain is trimmed so that the registers' mean meets the
# partitions' registers at the slow corner, one BUFx4f stage at a time. On
# the guides the top's registers come out later than on placement estimates
# and the partitions' clock pins earlier (481.2 against 436.7 ps with the
# chain at its one stage), so once the chain has no stage left to lose, the
# partitions' clock gets BUFx4f stages of its own ahead of its port buffer.
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *gbdt_partition_*.lib]
set file [open $view]
set text [read $file]
close $file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"} \
    $text -> insertion]} {
  utl::error FLW 962 "no max_clock_tree_path arc in $view"
}

proc trunk_gap {insertion} {
  estimate_clock_parasitics
  set registers [mean_arrival $::registers_all]
  set total 0.0
  foreach iterm [[[ord::get_db_block] findNet clk_partition] getITerms] {
    if {![$iterm isInputSignal]} continue
    set total [expr {$total + [late_arrival $iterm]}]
    incr count
  }
  return [list $registers [expr {$total / $count + $insertion}]]
}

proc trunk_head {} {
  set driver [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$driver getITerms] {
    if {[string match clkbuf_trunk_* [[$iterm getInst] getName]]} { return [$iterm getInst] }
  }
  utl::error FLW 963 "no trunk stage on the clock port"
}

# First stage of the partitions' clock on the clock port: a lead stage, or
# the port buffer itself
proc partition_head {} {
  set driver [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$driver getITerms] {
    if {[regexp {^clkbuf_partition_(lead_[0-9]+|0)$} [[$iterm getInst] getName]]} { return [$iterm getInst] }
  }
  utl::error FLW 945 "no partition clock stage on the clock port"
}

set ::registers_all [concat $registers [lmap gate $gates {
  lindex [walk_tree [[output_iterm [$gate getInst]] getNet]] 1
}]]
set ::registers_all [concat {*}$::registers_all]
set port_net [[$block findBTerm clk] getNet]
lassign [trunk_gap $insertion] register_mean partition_mean
set step 14.0
for {set round 0} {$round < 8} {incr round} {
  utl::info FLW 964 [format "trunk round %d, registers %.1f ps, partitions %.1f ps on the guides" \
    $round $register_mean $partition_mean]
  set head [trunk_head]
  set lead [partition_head]
  if {$register_mean < $partition_mean - $step / 2 && [$lead getName] ne "clkbuf_partition_0"} {
    set net [[$lead findITerm Y] getNet]
    set next [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $next disconnect
    $next connect $port_net
    odb::dbInst_destroy $lead
    odb::dbNet_destroy $net
  } elseif {$register_mean < $partition_mean - $step / 2} {
    set stage [expr {[regsub {^clkbuf_trunk_} [$head getName] {}] + 1}]
    set net [odb::dbNet_create $block clk_trunk_$stage]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clkbuf_trunk_$stage]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
  } elseif {$register_mean > $partition_mean + $step / 2 && [$head getName] ne "clkbuf_trunk_0"} {
    set net [[$head findITerm Y] getNet]
    set next [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $next disconnect
    $next connect $port_net
    odb::dbInst_destroy $head
    odb::dbNet_destroy $net
  } elseif {$register_mean > $partition_mean + $step / 2} {
    set stage 0
    while {[$block findInst clkbuf_partition_lead_$stage] ne "NULL"} { incr stage }
    set net [odb::dbNet_create $block clk_partition_lead_$stage]
    $net setSigType CLOCK
    [$lead findITerm A] disconnect
    [$lead findITerm A] connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clkbuf_partition_lead_$stage]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$lead getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    break
  }
  set before [expr {$register_mean - $partition_mean}]
  lassign [trunk_gap $insertion] register_mean partition_mean
  set step [expr {max(7.0, abs($register_mean - $partition_mean - $before))}]
}
set leads [llength [lmap inst [$block getInsts] {
  expr {[string match clkbuf_partition_lead_* [$inst getName]] ? $inst : [continue]}
}]]
utl::info FLW 946 [format "trunk ends on %s with %d partition lead stages, registers %.1f ps, partitions %.1f ps on the guides" \
  [[trunk_head] getName] $leads $register_mean $partition_mean]

# ============================================================================
# Result on the guides
# ============================================================================

set sinks $::registers_all
set arrivals [lsort -real [lmap sink $sinks {late_arrival $sink}]]
utl::info FLW 944 [format "%d registers on the guides: late %.1f / %.1f / %.1f ps, spread %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [mean_arrival $sinks] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
global_route -end_incremental
