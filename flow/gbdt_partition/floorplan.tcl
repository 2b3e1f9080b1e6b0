# ============================================================================
# floorplan.tcl : partition macro row, descriptor table and pin group
# ============================================================================

# In R0 the spine edge is the south edge, and its east end lies at the
# middle of the spine for u_partition0.

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macro edges go on the M4 track pitch in y, so that every M4 pin of a
# fakeram lies on a routing track, and on the site grid in x.
proc on_track {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

proc on_site {value} {
  return [expr {round($value / 0.054) * 0.054}]
}

set core [$block getCoreArea]
set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east  [microns [$core xMax]]
set core_north [microns [$core yMax]]

# ============================================================================
# Macros by master
# ============================================================================

set banks {}
set descriptor_table ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      regexp {\[(\d+)} [$inst getName] -> index
      lappend banks [list $index $inst]
    }
    fakeram7_128x64 {
      set descriptor_table $inst
    }
  }
}
if {[llength $banks] != 4 || $descriptor_table eq ""} {
  utl::error FLW 921 "expected four leaf banks and one descriptor table"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]

# ============================================================================
# Leaf bank row
# ============================================================================

# Banks 0 and 1 face each other across the west channel, banks 2 and 3
# across the east channel. Banks 1 and 2 stand back to back, where neither
# has pins. The fakeram pins are on its west side in R0, so MY turns them east.
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set channel [expr {($core_east - $core_west - 4 * $bank_width) / 2}]
set bank_south [on_track [expr {$core_north - $bank_height}]]

set bank_places [list \
  [list $core_west                                                  MY] \
  [list [on_site [expr {$core_west + $bank_width + $channel}]]      R0] \
  [list [on_site [expr {$core_west + 2 * $bank_width + $channel}]]  MY] \
  [list [expr {$core_east - $bank_width}]                           R0]]

foreach bank $banks place $bank_places {
  lassign $place west orientation
  place_macro -macro_name [$bank getName] -location [list $west $bank_south] -orientation $orientation
  $bank setPlacementStatus FIRM
}

# ============================================================================
# Descriptor table
# ============================================================================

# Against the west edge, at the south end, with its pins turned east toward
# the descriptor fetch and the selectors.
set table_south [expr {ceil($core_south / 0.048 - 1e-6) * 0.048}]
place_macro -macro_name [$descriptor_table getName] -location [list $core_west $table_south] -orientation MY
$descriptor_table setPlacementStatus FIRM

utl::info FLW 922 [format "leaf bank channels %.2f um, bank row from y = %.2f um, %.2f um below the core edge" \
  $channel $bank_south [expr {$core_north - $bank_south - $bank_height}]]

# ============================================================================
# Pin group
# ============================================================================

# Pins go on M5 every third track, one every 0.144 um, taken in order of
# distance from the east end of the south edge. M5 alone keeps every pin on
# the top's tracks in the mirrored copies, whose M3 pins landed half a pitch
# off them. The order runs from the clock and the broadcast controls
# at the east end, through the vector bits, to the results and scan.
set pin_order {clk rst_n bcast_valid bcast_close bcast_kind* bcast_slot* bcast_addr*
               bcast_data* result_credit result_valid result_last result_lane*
               result_score* status_busy scan_en test_mode scan_in* scan_out*}

set names {}
foreach pattern $pin_order {
  set matched {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
  }
  foreach name [lsort -dictionary $matched] {
    if {$name ni $names} { lappend names $name }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $names} {
    utl::error FLW 924 "port [$bterm getName] has no place in the pin order"
  }
}

set die [$block getDieArea]
set die_south [microns [$die yMin]]
set east_start [expr {[microns [$die xMax]] - 1.0}]
set pin_depth 0.288
set layers {
  M5 {offset 0.012 pitch 0.144 width 0.024}
}

set positions {}
dict for {layer spacing} $layers {
  dict with spacing {
    set first [expr {floor(($east_start - $offset) / $pitch)}]
    for {set slot 0} {$slot < [llength $names]} {incr slot} {
      lappend positions [list [expr {$offset + ($first - $slot) * $pitch}] $layer $width]
    }
  }
}
set positions [lrange [lsort -real -decreasing -index 0 $positions] 0 [expr {[llength $names] - 1}]]

foreach name $names position $positions {
  lassign $position x layer width
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_south + $pin_depth / 2}]] \
    -pin_size [list $width $pin_depth]
}

utl::info FLW 923 [format "%d pins placed from x = %.2f to %.2f um on the south edge" \
  [llength $names] [lindex $positions end 0] [lindex $positions 0 0]]
