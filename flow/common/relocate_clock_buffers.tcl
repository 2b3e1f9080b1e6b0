# ============================================================================
# relocate_clock_buffers.tcl : branch buffers moved onto their loads
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Wide branch nets
# ============================================================================

# A branch buffer near the centroid of widely spread loads is not moved
# below, yet its net is long: at the top one drove 12 leaves over 215 um
# with 41 ps of wire once routed. A buffer whose loads span more than
# 150 um, and that has at least 8 of them, is cloned, and each copy takes
# the half of the loads on its side of the wider axis.
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 8} continue
  set points [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= 150 * $dbu} continue
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set clone_net [odb::dbNet_create $block [$net getName]_split]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach index [lrange $order [expr {[llength $order] / 2}] end] {
    set load [lindex $loads $index]
    $load disconnect
    $load connect $clone_net
  }
  $clone setLocation {*}[$inst getLocation]
  $clone setPlacementStatus PLACED
  utl::info FLW 988 [format "%s split, %d loads over %.1f um" [$inst getName] [llength $loads] \
    [expr {($width + $height) / double($dbu)}]]
}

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

# ============================================================================
# Clock gates beside their subtree roots
# ============================================================================

# The builder leaves a clock gate where the placer put it and roots the
# gate's subtree at the centroid of its registers. At the top an ICGx1 drove
# its root buffer over 17 um around the keep-out corner and its registers
# came out 37 ps late once routed. Each gate that drives a lone buffer is
# moved beside it. A gate whose output still spans more than 10 um is sized
# up to ICGx2.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICGx* $master]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [lmap iterm [$gated getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] == 1 && [string match clkbuf_* [[lindex $loads 0] getName]]} {
    lassign [[lindex $loads 0] getLocation] load_x load_y
    $inst setLocation [expr {$load_x - [[$inst getMaster] getWidth]}] $load_y
  }
  lassign [$inst getLocation] x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set x_min [expr {min($x_min, $load_x)}]
    set y_min [expr {min($y_min, $load_y)}]
    set x_max [expr {max($x_max, $load_x)}]
    set y_max [expr {max($y_max, $load_y)}]
  }
  set span [expr {($x_max - $x_min + $y_max - $y_min) / double($dbu)}]
  if {$span > 10.0 && [string match ICGx1_* $master]} {
    $inst swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx2_} $master]]
  }
  utl::info FLW 980 [format "%s beside its %d loads, %.1f um span, %s" [$inst getName] \
    [llength $loads] $span [[$inst getMaster] getName]]
}
