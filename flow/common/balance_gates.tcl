# ============================================================================
# balance_gates.tcl : clock-gate branches trimmed to the register mean
# ============================================================================

# Sourced after clock_taps.tcl, whose procedures and register mean it uses.
# A tap leaves each gate's registers up to a tree level (30 to 40 ps) off
# the mean. A BUFx2 adds about 14 ps at SS, so a branch within half of that
# is left alone. An early gate gets delay buffers ahead of its clock pin, and a
# late one loses them or moves to an earlier tap. All gates are trimmed
# together in each round, since each estimate of the top's parasitics takes
# several seconds.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tolerance 7.0
set delay_names 0

proc delay_buffer_ahead {gate} {
  set net [$gate getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  if {![string match clkdelay_* [$inst getName]]} { return NULL }
  if {[llength [$net getITerms]] != 2} { return NULL }
  return $inst
}

set branches {}
foreach gate $gates {
  dict set branches $gate [lindex [walk_tree [[output_iterm [$gate getInst]] getNet]] 1]
}

# A branch whose error changes sign within one and a half delay buffers has
# been stepped over the mean, and is left where it is, since the next step
# would only cross back.
set last_error {}
set settled {}
for {set round 0} {$round < 8} {incr round} {
  set register_mean [mean_arrival $registers]
  set changed 0
  set worst 0.0
  dict for {gate sinks} $branches {
    set error [expr {[mean_arrival $sinks] - $register_mean}]
    set worst [expr {max($worst, abs($error))}]
    if {[dict exists $last_error $gate] && $error * [dict get $last_error $gate] < 0 &&
        abs($error) <= 21.0} {
      dict set settled $gate 1
    }
    dict set last_error $gate $error
    if {abs($error) <= $tolerance || [dict exists $settled $gate]} continue

    # Early branch: delay buffers ahead of the gate, about 14 ps each
    if {$error < 0} {
      for {set count 0} {$count < max(1, round(-$error / 14.0 - 0.3))} {incr count} {
        set net [$gate getNet]
        set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_names]
        set delayed [odb::dbNet_create $block clkdelay_net_$delay_names]
        incr delay_names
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
    set net [best_tap $gate [expr {[late_arrival $gate] - $error}]]
    if {$net ne [$gate getNet]} {
      $gate disconnect
      $gate connect $net
      incr changed
    }
  }
  utl::info FLW 966 [format "gate balance round %d, register mean %.1f ps, worst branch %.1f ps off, %d changed" \
    $round $register_mean $worst $changed]
  if {$changed == 0} break
  estimate_parasitics -placement
}

global_connect
