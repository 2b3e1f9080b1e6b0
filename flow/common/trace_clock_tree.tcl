# ============================================================================
# trace_clock_tree.tcl : register clock arrivals by branch, one corner
# ============================================================================

# Run one corner per session (CORNERS=slow or CORNERS=fast). STAGE_DB names
# the database under RESULTS_DIR and TRACE_PARASITICS how its wires are
# estimated: placement (set_rc.tcl, clock wires on M5), global_route (routed
# globally again in this session) or spef (the extracted file beside the
# database).
set project [file normalize [file join [file dirname [info script]] ../..]]
set stage_db $::env(STAGE_DB)
set stem [file rootname $stage_db]
set trace_corner $::env(CORNERS)
set parasitics $::env(TRACE_PARASITICS)
if {[llength $trace_corner] != 1} {
  utl::error FLW 990 "the trace takes exactly one corner, not '$trace_corner'"
}
if {$parasitics ni {placement global_route spef}} {
  utl::error FLW 991 "TRACE_PARASITICS is placement, global_route or spef, not '$parasitics'"
}

set database [file join $::env(RESULTS_DIR) $stage_db]
set spef [file join $::env(RESULTS_DIR) $stem.spef]
if {![file readable $database]} {
  utl::error FLW 992 "cannot read $database"
}
if {$parasitics eq "spef" && ![file readable $spef]} {
  utl::error FLW 992 "cannot read $spef"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

set ::clock_tree_built 1
read_sdc $project/constraints/$::env(DESIGN_NAME).sdc
source $::env(LAYER_PARASITICS_FILE)

# ============================================================================
# Parasitics
# ============================================================================

switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # Guides read back give no parasitics (GRT-0008), so the database is
    # routed again with the flow's settings.
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $spef
  }
}

# ============================================================================
# Registers by branch
# ============================================================================

set block [ord::get_db_block]

# The nearest clock gate ahead of a register, through buffers and inverters
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return ungated }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [string map {\\ {}} [$inst getName]] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return ungated }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

proc leaf_of {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [string map {\\ {}} [[$driver getInst] getName]]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

set arrivals {}
set branches {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "gbdt_partition" || [string match fake* $master]} continue
  if {[get_property [lindex [get_property $pin clocks] 0] full_name] ne "clk"} continue
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 993 "no database pin for $name"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set branch [branch_of $iterm]
  lappend arrivals [list $name $late $early $branch [leaf_of $iterm]]
  dict lappend branches $branch [list $late $early]
}
if {![llength $arrivals]} {
  utl::error FLW 994 "no clk registers in $database"
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(REPORTS_DIR)/${stem}_clock_trace_${parasitics}_$trace_corner.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}

set late [spread [lmap entry $arrivals {lindex $entry 1}]]
set early [spread [lmap entry $arrivals {lindex $entry 2}]]
say "$::env(DESIGN_NAME) $stage_db, parasitics $parasitics, corner $trace_corner"
say [format "clk registers %d, late %.1f / %.1f / %.1f skew %.1f ps, early %.1f / %.1f / %.1f skew %.1f ps" \
  [llength $arrivals] {*}$late [expr {[lindex $late 2] - [lindex $late 0]}] \
  {*}$early [expr {[lindex $early 2] - [lindex $early 0]}]]
say ""

say [format "%-52s %5s  %-28s %-28s" branch count "late min/mean/max (offset)" "early min/mean/max (offset)"]
set rows {}
dict for {branch values} $branches {
  set branch_late [spread [lmap value $values {lindex $value 0}]]
  set branch_early [spread [lmap value $values {lindex $value 1}]]
  lappend rows [list $branch [llength $values] $branch_late $branch_early \
    [expr {[lindex $branch_late 1] - [lindex $late 1]}] [expr {[lindex $branch_early 1] - [lindex $early 1]}]]
}
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row branch count branch_late branch_early late_offset early_offset
  say [format "%-52s %5d  %6.1f %6.1f %6.1f (%+5.1f)  %6.1f %6.1f %6.1f (%+5.1f)" $branch $count \
    {*}$branch_late $late_offset {*}$branch_early $early_offset]
}
say ""

foreach {title index order} {"latest late" 1 -decreasing "earliest late" 1 -increasing
                             "latest early" 2 -decreasing "earliest early" 2 -increasing} {
  say "$title:"
  foreach entry [lrange [lsort -real $order -index $index $arrivals] 0 9] {
    lassign $entry name entry_late entry_early branch leaf
    say [format "  %-56s %6.1f %6.1f  %s, %s" $name $entry_late $entry_early $branch $leaf]
  }
}
close $report
