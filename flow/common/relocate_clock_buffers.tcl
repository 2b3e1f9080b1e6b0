# ============================================================================
# relocate_clock_buffers.tcl : branch buffers moved onto their loads
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The builder can leave a branch buffer far from the leaves that it drives:
# one level-4 buffer stood 94 um from its eleven leaves, which put 200
# registers 45 ps behind the rest. A buffer more than 25 um from the
# centroid of its loads is moved onto the load nearest that centroid, so
# that the long wire is driven once, ahead of the buffer.
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]} [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {![llength $loads]} continue
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
  }
  lassign [$inst getLocation] inst_x inst_y
  if {abs($inst_x - $x) + abs($inst_y - $y) <= 25 * $dbu} continue
  set nearest [lindex [lsort -real -index 0 [lmap load $loads {
    lassign [$load getLocation] load_x load_y
    list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y
  }]] 0]
  $inst setLocation [expr {round([lindex $nearest 1])}] [expr {round([lindex $nearest 2])}]
  utl::info FLW 979 [format "%s moved %.1f um toward its loads" [$inst getName] \
    [expr {(abs($inst_x - [lindex $nearest 1]) + abs($inst_y - [lindex $nearest 2])) / double($dbu)}]]
}
