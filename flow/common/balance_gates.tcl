# ============================================================================
# balance_gates.tcl : clock-gate branches trimmed to the register mean
# ============================================================================

# Sourced after clock_taps.tcl, whose procedures and register mean it uses.
# A tap leaves each gate's registers up to a tree level (30 to 40 ps) off
# the mean, and the builder's own leaves spread over about a level as well.
# A BUFx2 adds about 14 ps at SS, so a branch within half of that is left
# alone. An early branch, a gate or an ungated leaf buffer, gets delay
# buffers ahead of its input, and a late one loses them or moves to an
# earlier tap. All branches are trimmed together in each round, since each
# estimate of the top's parasitics takes several seconds.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tolerance 7.0

proc delay_name {} {
  set block [ord::get_db_block]
  while {[$block findInst clkdelay_$::delay_names] ne "NULL" ||
         [$block findNet clkdelay_net_$::delay_names] ne "NULL"} {
    incr ::delay_names
  }
  return $::delay_names
}
set ::delay_names 0

proc delay_buffer_ahead {gate} {
  set net [$gate getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  if {![string match clkdelay_* [$inst getName]]} { return NULL }
  if {[llength [$net getITerms]] != 2} { return NULL }
  return $inst
}

# Trimming can delay any branch but advance few, so the branches meet the
# mean arrival of the branch at the 85th percentile before trimming, rather
# than the register mean, which each delay would move.
proc branch_target {branches} {
  set means [lsort -real [lmap {pin sinks} $branches {mean_arrival $sinks}]]
  return [lindex $means [expr {int(0.85 * ([llength $means] - 1))}]]
}

# The tree net whose driver's output sees the clock first
proc first_tree_net {} {
  set first {}
  foreach net $::tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [late_arrival $driver]
    if {![llength $first] || $arrival < [lindex $first 0]} { set first [list $arrival $net] }
  }
  return [lindex $first 1]
}

set branches {}
foreach gate $gates {
  dict set branches $gate [lindex [walk_tree [[output_iterm [$gate getInst]] getNet]] 1]
}
foreach register $registers {
  set driver [[$register getNet] getFirstOutput]
  if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} continue
  dict lappend branches [[$driver getInst] findITerm A] $register
}
set leaf_count [expr {[dict size $branches] - [llength $gates]}]

# A branch whose error changes sign within one and a half tolerances has
# been stepped over the mean, and is left where it is, since the next step
# would only cross back.
set last_error {}
set settled {}
set register_mean [branch_target $branches]
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  set worst 0.0
  dict for {gate sinks} $branches {
    set error [expr {[mean_arrival $sinks] - $register_mean}]
    set worst [expr {max($worst, abs($error))}]
    if {[dict exists $last_error $gate] && $error * [dict get $last_error $gate] < 0 &&
        abs($error) <= 1.5 * $tolerance} {
      dict set settled $gate 1
    }
    dict set last_error $gate $error
    if {abs($error) <= $tolerance || [dict exists $settled $gate]} continue

    # Early branch: delay buffers ahead of the gate, about 14 ps each
    if {$error < 0} {
      for {set count 0} {$count < max(1, round(-$error / 14.0 - 0.3))} {incr count} {
        set net [$gate getNet]
        set index [delay_name]
        set buffer [odb::dbInst_create $block $delay_master clkdelay_$index]
        set delayed [odb::dbNet_create $block clkdelay_net_$index]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $gate disconnect
        $gate connect $delayed
        lassign [$gate getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      incr changed
      continue
    }

    # Late branch: drop a delay buffer, or move to an earlier tap
    set buffer [delay_buffer_ahead $gate]
    if {$buffer ne "NULL"} {
      set upstream [[$buffer findITerm A] getNet]
      set delayed [$gate getNet]
      $gate disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      $gate connect $upstream
      incr changed
      continue
    }
    # A leaf buffer is never moved, since a tap below it would close a loop.
    if {![string match ICG* [[[$gate getInst] getMaster] getName]]} continue
    set net [best_tap $gate [expr {[late_arrival $gate] - $error}]]
    if {$net ne [$gate getNet]} {
      $gate disconnect
      $gate connect $net
      incr changed
      continue
    }

    # Late on the earliest fitting tap: a branch of its own from the tree's
    # first net, shared by gates within 10 um. The partition's batch-buffer
    # gates sat 37 ps of wire from the register tree's root buffer, 20 to
    # 25 ps late, beside the first net's own buffer.
    if {[string match clkbuf_branch_* [[[[$gate getNet] getFirstOutput] getInst] getName]]} continue
    set branch NULL
    foreach inst [$block getInsts] {
      if {![string match clkbuf_branch_* [$inst getName]]} continue
      if {[distance $gate $inst] <= 10.0} { set branch $inst }
    }
    if {$branch eq "NULL"} {
      set index 0
      while {[$block findInst clkbuf_branch_$index] ne "NULL"} { incr index }
      set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_branch_$index]
      set branch_net [odb::dbNet_create $block clk_branch_$index]
      $branch_net setSigType CLOCK
      [$branch findITerm A] connect [first_tree_net]
      [$branch findITerm Y] connect $branch_net
      lassign [$gate getAvgXY] found x y
      $branch setLocation $x $y
      $branch setPlacementStatus PLACED
    }
    $gate disconnect
    $gate connect [[$branch findITerm Y] getNet]
    dict unset last_error $gate
    incr changed
  }
  utl::info FLW 966 [format "balance round %d, %d gates and %d leaves, target %.1f ps, worst branch %.1f ps off, %d changed" \
    $round [llength $gates] $leaf_count $register_mean $worst $changed]
  if {$changed == 0} break
  estimate_clock_parasitics
}

dict for {gate sinks} $branches {
  set error [expr {[mean_arrival $sinks] - $register_mean}]
  if {abs($error) > $tolerance} {
    utl::info FLW 967 [format "%s %+.1f ps from the target after balancing" [pin_name $gate] $error]
  }
}
global_connect
