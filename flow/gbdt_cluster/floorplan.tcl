# ============================================================================
# floorplan.tcl : partitions, top macros and keep-out
# ============================================================================

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] dx]
set die_height [[$block getDieArea] dy]

# Spine between the partition rows
set partition [$db findMaster gbdt_partition]
set partition_width [$partition getWidth]
set partition_height [$partition getHeight]
set spine_bottom $partition_height
set spine_top [expr {$die_height - $partition_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set east_x [expr {$die_width - $partition_width}]
set macro_gap [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# Partitions
# South partitions are mirrored about x and east ones about y, so that every
# pin group faces the spine at the die's vertical centre line. The die width
# already puts the M5 pins of the mirrored copies on track, so the partitions
# are placed exactly, flush with the die edges.
foreach {name x y orient} [list \
    u_partition0 0       $spine_top R0 \
    u_partition1 $east_x $spine_top MY \
    u_partition2 0       0          MX \
    u_partition3 $east_x 0          R180] {
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Partition pins on top tracks
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $partition } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      set grid [$block findTrackGrid $layer]
      if { [$layer getDirection] == "VERTICAL" } {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      }
      if { [lsearch -sorted -integer $tracks $centre] >= 0 } {
        continue
      }
      utl::error FLW 972 "[$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
    }
  }
}

# Border tables
# Both tables stand at the west end, one above the other, with their pins
# facing east towards stream_in and the binarizer. They stand a column of
# rows off the west edge, which holds the buffers of the feature stream pins,
# and which the pin placer needs, since it leaves no pin beside a macro that
# touches an edge.
set tables {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
    lappend tables [$inst getName]
  }
}
set y [expr {$spine_bottom + $macro_gap}]
foreach name [lsort -dictionary $tables] {
  set inst [$block findInst $name]
  place_macro -macro_name $name -orientation MY \
    -location [list $::env(WEST_COLUMN) [expr {$y / double($dbu)}]]
  set y [expr {$y + [[$inst getMaster] getHeight] + $macro_gap}]
}

# Document-ID FIFO
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
    set master [$inst getMaster]
    place_macro -macro_name [$inst getName] -orientation R0 -location [list \
      [expr {($die_width - [$master getWidth]) / double($dbu)}] \
      [expr {($spine_middle - [$master getHeight] / 2) / double($dbu)}]]
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# Rows
# Cells go in the spine, and in the south channel, which carries the APB and
# scan pins up to the spine and needs room for their buffers. Rows are cut
# here to the partitions' halos, because tapcell leaves endcaps in rows that
# run under a partition edge. The cut waits until every macro is placed,
# since the core is the extent of the rows. The channel's rows start one row
# above the die edge, where pdngen drops the rail's vias (PDN-0195).
set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $spine_bottom + $macro_gap && [$box yMax] <= $spine_top - $macro_gap } {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if { $y >= [$site getHeight] && $y < $spine_bottom + $macro_gap } {
    set west [expr {(($partition_width + $row_halo_x + $step - 1) / $step) * $step}]
    set count [expr {($east_x - $row_halo_x - $west) / $step}]
    odb::dbRow_create $block $name $site $west $y $orient HORIZONTAL $count $step
  }
}

# Monitor keep-out
# The blockage stops at M7 so that the M8 and M9 grid runs on over it and can
# later supply the monitor.
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keepout_x [expr {$die_width / 3 - $keepout / 2}]
set keepout_y [expr {$spine_middle - $keepout / 2}]
set keepout_box [list $keepout_x $keepout_y \
  [expr {$keepout_x + $keepout}] [expr {$keepout_y + $keepout}]]
odb::dbBlockage_create $block {*}$keepout_box

# Routing blockage edges
# The blockage counts as wide metal, so M4 to M7 keep 72 nm from it. Where
# the last usable M5 track outside an edge lies closer than that plus a via's
# landing pad, the router put a VIA45 there and left two M4 spacing markers
# at the west edge. Each edge is moved out to the nearest position where every
# usable M4 to M7 track also takes the via pads between those layers. Tracks
# up to 12 nm inside the wire's own limit count as usable, so that no edge
# rests on a rounding of that limit.
set ::wide_spacing [expr {round(0.072 * $dbu)}]
set ::track_margin [expr {round(0.012 * $dbu)}]

proc track_grid {block layer axis} {
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne $layer} continue
    if {$axis eq "x"} {
      lassign [$grid getGridPatternX 0] origin count step
    } else {
      lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
  }
  utl::error FLW 975 "no $axis tracks on $layer"
}

# Half length of a via's landing pad on one layer, along the given axis
proc pad_reach {tech via layer axis} {
  foreach box [[$tech findVia $via] getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      if {$axis eq "x"} {
        return [expr {max(-[$box xMin], [$box xMax])}]
      }
      return [expr {max(-[$box yMin], [$box yMax])}]
    }
  }
  utl::error FLW 976 "via $via has no $layer pad"
}

# Track layers that meet an edge across the given axis, each with the pads
# of the vias that land on it
set ::edge_layers {
  x {M5 {VIA45 M4 VIA56 M6} M7 {VIA67 M6}}
  y {M4 {VIA45 M5} M6 {VIA56 M5 VIA67 M7}}
}

proc edge_clear {block tech coordinate outward axis} {
  foreach {layer pads} [dict get $::edge_layers $axis] {
    lassign [track_grid $block $layer $axis] origin step
    set wire_reach [expr {[[$tech findLayer $layer] getWidth] / 2 + $::wide_spacing - $::track_margin}]
    set first [expr {$outward < 0 ? ($coordinate - $origin) % $step : ($origin - $coordinate) % $step}]
    for {set distance $first} {$distance < $wire_reach + 2 * $step} {incr distance $step} {
      if {$distance < $wire_reach} continue
      foreach {via pad_layer} $pads {
        if {$distance - [pad_reach $tech $via $pad_layer $axis] < $::wide_spacing} {
          return 0
        }
      }
    }
  }
  return 1
}

proc edge_position {block tech coordinate outward axis} {
  for {set shift 0} {$shift < 1000} {incr shift} {
    set position [expr {$coordinate + $outward * $shift}]
    if {[edge_clear $block $tech $position $outward $axis]} {
      return $position
    }
  }
  utl::error FLW 977 "no clear $axis edge near $coordinate"
}

lassign $keepout_box west south east north
set routing_box [list \
  [edge_position $block $tech $west -1 x] [edge_position $block $tech $south -1 y] \
  [edge_position $block $tech $east  1 x] [edge_position $block $tech $north  1 y]]
utl::info FLW 978 "keep-out routing blockage [lmap value $routing_box {expr {$value / double($dbu)}}]"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$routing_box
}

# Rows through the keep-out are split around it, because tapcell and the
# placer fill rows under a placement blockage.
lassign $keepout_box west south east north
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $south || [$box yMin] >= $north } {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row

  set count [expr {($west - $left) / $step}]
  odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $count $step
  set start [expr {$left + (($east - $left + $step - 1) / $step) * $step}]
  set count [expr {($right - $start) / $step}]
  odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $count $step
}

# Monitor corridor
# M7 tracks from the keep-out to the south edge stay free for the monitor's
# wires, whose pins are not known yet.
set corridor [expr {round($::env(CORRIDOR_WIDTH) * $dbu)}]
set corridor_x [expr {$die_width / 3 - $corridor / 2}]
odb::dbObstruction_create $block [$tech findLayer M7] \
  $corridor_x 0 [expr {$corridor_x + $corridor}] $keepout_y
