# ============================================================================
# write_views.tcl : Liberty view of one corner, abstract and pin list
# ============================================================================

# One corner per session. With several loaded, write_timing_model gives
# every view the slow corner's clock-to-output.
set project [file normalize [file join [file dirname [info script]] ../..]]
set design $::env(DESIGN_NAME)
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 981 "views are written with exactly one corner loaded, not '$view_corner'"
}
set views $::env(VIEWS_DIR)
set suffix [dict get {slow ss typical tt fast ff} $view_corner]

# Another revision's results and functional constraints, such as an ECO's,
# can stand in for the base.
set results $::env(RESULTS_DIR)
if {[info exists ::env(VIEWS_RESULTS)]} {
  set results $::env(VIEWS_RESULTS)
}
set constraints $project/constraints/${design}_func.sdc
if {[info exists ::env(VIEWS_SDC)]} {
  set constraints $::env(VIEWS_SDC)
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef

# ============================================================================
# Functional constraints
# ============================================================================

# write_timing_model adds a clock port's driving cell to every arc (about
# 25 ps), which the level above would then count twice. The SDC's driving
# cells are kept on every port except the clock ports. The SDC must create
# its clocks before it sets the driving cells.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {![llength $clock_ports]} {
    utl::error FLW 985 "set_driving_cell comes before any clock in the SDC"
  }
  set ports [lindex $args end]
  set kept [get_ports -quiet [lmap port $ports {
    expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}
  }]]
  ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

set ::clock_tree_built 1
read_sdc $constraints
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# The timing model counts clock latency from the port.
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [open $views/${design}_pins.txt w]
  puts $pins [format "%-20s %-6s %-5s %9s %9s" pin dir layer x_um y_um]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $pins [format "%-20s %-6s %-5s %9.3f %9.3f" {*}$row]
  }
  close $pins
}
