# ============================================================================
# clock_keepout.tcl : clock cells kept clear of placement blockages
# ============================================================================

# A clock net between cells on two sides of a blockage corner is routed
# around it, and the blockage reaches up to M7. Every clock buffer and clock
# gate closer than 3 um to a blockage is moved to 3 um outside its nearest
# edge. The detailed placement that follows legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(3.0 * $dbu)}]

set moved 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set west  [expr {[$box xMin] - $clearance}]
  set south [expr {[$box yMin] - $clearance}]
  set east  [expr {[$box xMax] + $clearance}]
  set north [expr {[$box yMax] + $clearance}]
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clkload|clkdelay)} [$inst getName]] &&
        ![string match ICG* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= $west || [$cell xMin] >= $east ||
        [$cell yMax] <= $south || [$cell yMin] >= $north} continue
    set shifts [list \
      [list [expr {[$cell xMax] - $west}] [expr {$west - [$cell xMax]}] 0] \
      [list [expr {$east - [$cell xMin]}] [expr {$east - [$cell xMin]}] 0] \
      [list [expr {[$cell yMax] - $south}] 0 [expr {$south - [$cell yMax]}]] \
      [list [expr {$north - [$cell yMin]}] 0 [expr {$north - [$cell yMin]}]]]
    lassign [lindex [lsort -integer -index 0 $shifts] 0] distance dx dy
    $inst setLocation [expr {[$cell xMin] + $dx}] [expr {[$cell yMin] + $dy}]
    utl::info FLW 986 [format "%s moved %.1f um clear of the blockage at (%.1f, %.1f)" [$inst getName] \
      [expr {$distance / double($dbu)}] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr moved
  }
}
utl::info FLW 987 "$moved clock cells moved clear of placement blockages"
