# ============================================================================
# clock_taps.tcl : clock gates and SRAMs tapped off the register tree
# ============================================================================

# The tree builder drives the clock gates from a branch of their own, so the
# registers behind them come out far ahead of the others. Each gate is moved
# to the register-tree net whose arrival makes its own registers meet the
# mean of the ungated ones. Each SRAM gets a buffer of its own on the net
# that clocks it MACRO_CLOCK_LEAD ahead of that mean, which pays for the
# SRAMs' 50 ps of input hold with clock instead of hold buffers.

source [file join [file dirname [info script]] clock_tree_procs.tcl]
set block [ord::get_db_block]

# The constraints' set_max_fanout at both levels
set ::tap_fanout_limit 32

estimate_clock_parasitics

# ============================================================================
# Register tree
# ============================================================================

set root_net [[$block findBTerm clk] getNet]
lassign [walk_tree $root_net] ::tree_nets tree_sinks
set gates {}
set registers {}
foreach iterm $tree_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
set ::tree_nets [lsearch -all -inline -not -exact $::tree_nets $root_net]
set register_mean [mean_arrival $registers]
utl::info FLW 971 [format "%d ungated registers, mean clock arrival %.1f ps at the slow corner" \
  [llength $registers] $register_mean]

# ============================================================================
# Clock gates
# ============================================================================

# The gate's own subtree delay is measured before the move and kept.
foreach gate $gates {
  set gated [lindex [walk_tree [[output_iterm [$gate getInst]] getNet]] 1]
  set subtree [expr {[mean_arrival $gated] - [late_arrival $gate]}]
  set net [best_tap $gate [expr {$register_mean - $subtree}]]
  $gate disconnect
  $gate connect $net
  utl::info FLW 972 [format "%s on %s, subtree %.1f ps" [pin_name $gate] [$net getName] $subtree]
}

# ============================================================================
# SRAMs
# ============================================================================

# The buffer's input moves up or down the tree for at most four rounds,
# and stays on the net that came nearest the lead, because the wire from a
# tap to the macro row is long and is known only once estimated.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set lead $::env(MACRO_CLOCK_LEAD)
set target [expr {$register_mean - $lead}]

set index 0
foreach entry $::detached_macro_clocks {
  lassign $entry pin
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set clock_net [odb::dbNet_create $block clk_macro_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  lassign [$pin getAvgXY] found x y
  set macro_box [[$pin getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$x - [$buffer_master getWidth]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set input [$buffer findITerm A]
  set net [best_tap $pin [expr {$target - 30.0}]]
  set best {}
  for {set round 0} {$round < 4} {incr round} {
    $input connect $net
    estimate_clock_parasitics
    set error [expr {[late_arrival $pin] - $target}]
    if {![llength $best] || abs($error) < abs([lindex $best 0])} {
      set best [list $error $net]
    }
    if {abs($error) < 5.0} break
    set next [best_tap $pin [expr {[late_arrival [$net getFirstOutput]] - $error}]]
    if {$next eq $net} break
    $input disconnect
    set net $next
  }
  if {[$input getNet] ne [lindex $best 1]} {
    $input disconnect
    $input connect [lindex $best 1]
  }
  set net [lindex $best 1]
  utl::info FLW 973 "[pin_name $pin] through [$buffer getName] on [$net getName]"
  incr index
}

# ============================================================================
# Unused branches
# ============================================================================

# The gates' old branch now drives nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out [output_iterm $inst]
    set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set removed 1
  }
}
global_connect
estimate_clock_parasitics

foreach pin [concat $gates [lmap entry $::detached_macro_clocks {lindex $entry 0}]] {
  utl::info FLW 974 [format "%-48s %7.1f ps, %+6.1f ps from the register mean" [pin_name $pin] \
    [late_arrival $pin] [expr {[late_arrival $pin] - $register_mean}]]
}
