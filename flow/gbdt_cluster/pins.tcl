# ============================================================================
# pins.tcl : top pin sides
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set partition [[ord::get_db] findMaster gbdt_partition]

set spine_bottom [expr {[$partition getHeight] / double($dbu)}]
set spine_top [expr {([$die dy] - [$partition getHeight]) / double($dbu)}]
set channel_left [expr {[$partition getWidth] / double($dbu)}]
set channel_right [expr {([$die dx] - [$partition getWidth]) / double($dbu)}]

# Spine edge pins
# The stream pins are spread evenly over the spine's edge on M6, in the order
# of the cells they connect to, on the tracks that keep two pitches clear of the
# M6 supply straps. Packed by the pin placer into part of the edge, their
# hold buffers filled the column beside the border tables and could no
# longer be legalized (DPL-0036). Placed on every track, pins under the
# straps shorted to them.
proc spread_pins {ports x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m6 [[ord::get_db_tech] findLayer M6]
  set clearance [expr {2 * [$m6 getPitch]}]
  # A strap counts where it reaches within 1 um of the edge, the depth of
  # a pin and its first wire: straps that stop short of the edge left five
  # pins too close to them (M6 spacing after detailed routing).
  set reach [expr {round(1.0 * $dbu)}]

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} continue
        if {[$box xMin] > $x + $reach || [$box xMax] < $x - $reach} continue
        lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }

  # A macro that touches the edge, such as the ID FIFO, takes its span and
  # 2 um beyond it, the floorplan's macro halo.
  set halo [expr {round(2.0 * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box xMin] > $x || [$box xMax] < $x} continue
    lappend straps [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }

  set tracks {}
  foreach y [[$block findTrackGrid $m6] getGridY] {
    if {$y < $::spine_low || $y > $::spine_high} continue
    set free 1
    foreach strap $straps {
      if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
        set free 0
        break
      }
    }
    if {$free} { lappend tracks [expr {$y / double($dbu)}] }
  }

  set order {}
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set total 0
    set count 0
    foreach iterm [[$bterm getNet] getITerms] {
      incr total [lindex [[$iterm getInst] getLocation] 1]
      incr count
    }
    lappend order [list [$bterm getName] [expr {$count ? $total / $count : 0}]]
  }
  set order [lsort -integer -index 1 $order]

  if {[llength $tracks] < [llength $order]} {
    utl::error FLW 982 "[llength $order] pins but [llength $tracks] free M6 tracks on the spine edge"
  }
  set stride [expr {double([llength $tracks] - 1) / ([llength $order] - 1)}]
  set index 0
  foreach entry $order {
    set y [lindex $tracks [expr {round($index * $stride)}]]
    place_pin -pin_name [lindex $entry 0] -layer M6 -location [list [expr {$x / double($dbu)}] $y] \
      -force_to_die_boundary
    incr index
  }
}

set edge_margin 1.0
set ::spine_low [expr {round(($spine_bottom + $edge_margin) * $dbu)}]
set ::spine_high [expr {round(($spine_top - $edge_margin) * $dbu)}]

# Core clock and feature stream
spread_pins [get_ports {clk rst_n s_axis_*}] [$die xMin]

# Score stream
spread_pins [get_ports {m_axis_*}] [$die xMax]

# APB and scan
# The placer keeps pins off edges that a partition touches, so these take the
# mouth of the south channel and run up it into the spine.
set_io_pin_constraint -pin_names [get_ports {pclk presetn apb_* scan_* test_mode}] \
  -region bottom:$channel_left-$channel_right
