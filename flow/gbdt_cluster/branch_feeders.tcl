# ============================================================================
# branch_feeders.tcl : a feeder at the tap for each far gate branch
# ============================================================================

# Sourced by the top's clock-tree and trunk-balancing steps after
# clock_tree_procs.tcl, whose estimate_clock_parasitics it wraps.
#
# A late gate gets a branch buffer of its own (clkbuf_branch_N), placed at
# the gate and fed from the register tree's first net. At the top that net
# is driven by a BUFx4f repeater beside the clock port, at the west edge,
# and the branches stand 80 to 180 um east of it. Unfed, each branch's
# input wire loads that repeater with its whole length: the far branch
# inputs then have about 0.25 ns of slew at SS on placement parasitics,
# over the Liberty limit of 0.2 ns, and each new branch slows every
# register behind that net, so that the gate trim chases a moving mean.
#
# Each branch whose input lies more than BRANCH_FEED_DISTANCE um (30 by
# default) from its input net's driver therefore gets a BUFx16f feeder
# beside that driver, which takes the long wire. The tap net keeps a short
# stub and one feeder input of 2.3 fF for each branch, and the gate's pin
# still sits beside its branch buffer. A feeder is named
# clkbuf_branch_feed_N, so that the tree walks treat its net as a branch
# net and never as a tap.

set ::branch_feed_distance 30.0
if {[info exists ::env(BRANCH_FEED_DISTANCE)]} {
  set ::branch_feed_distance $::env(BRANCH_FEED_DISTANCE)
}

proc feed_branches {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set fed 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_branch_[0-9]+$} [$inst getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[string match clkbuf_branch_feed_* [$source getName]]} continue
    if {[distance $input $source] <= $::branch_feed_distance} continue

    set index 0
    while {[$block findInst clkbuf_branch_feed_$index] ne "NULL" ||
           [$block findNet clk_branch_feed_$index] ne "NULL"} {
      incr index
    }
    set feeder [odb::dbInst_create $block $master clkbuf_branch_feed_$index]
    set feed_net [odb::dbNet_create $block clk_branch_feed_$index]
    $feed_net setSigType CLOCK
    $input disconnect
    [$feeder findITerm A] connect $net
    [$feeder findITerm Y] connect $feed_net
    $input connect $feed_net
    lassign [$driver getAvgXY] found x y
    $feeder setLocation $x $y
    $feeder setPlacementStatus PLACED
    utl::info FLW 941 [format "%s fed by %s beside %s, %.1f um away" [$inst getName] \
      [$feeder getName] [$source getName] [distance $input $source]]
    incr fed
  }
  return $fed
}

# Every estimate that the gate trim makes sees the branches fed.
# The estimate in force when this file is sourced is the one wrapped.
if {[info procs estimate_unfed_clock_parasitics] ne ""} {
  rename estimate_unfed_clock_parasitics {}
}
rename estimate_clock_parasitics estimate_unfed_clock_parasitics
proc estimate_clock_parasitics {} {
  feed_branches
  estimate_unfed_clock_parasitics
}
