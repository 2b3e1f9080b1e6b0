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

set liberty $views/${design}_$suffix.lib
write_timing_model -library_name ${design}_$suffix $liberty

# ============================================================================
# Arcs measured on the database
# ============================================================================

# write_timing_model gives the ports, pin capacitances and units, but its
# arcs do not time as the database does. It drops the SDC's derates, counts
# the input driving cell twice, keeps one delay per output arc for both
# setup and hold, and its clock tree arcs give the wire delay to a macro's
# clock pin without the macro's own tree. Every arc is therefore measured
# here, and view_arcs.py writes it into the Liberty file.
set arcs_file [file join $::env(OBJECTS_DIR) ${design}_$suffix.arcs]
set arcs [open $arcs_file w]

proc ui_time {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The delay calculator puts the input driving cell on the wire from the port
# to its loads, so a path from a port is timed from its first load. This
# leaves out the wire from the port to that load, which is short where the
# input is buffered beside its pin. Where it is long, VIEWS_PORT_NETS adds
# it, as below.
proc load_arrival {path_end port} {
  set points [get_property $path_end points]
  set index [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] $port]
  if {$index < 0 || $index + 1 >= [llength $points]} {
    utl::error FLW 986 "no load after $port on its path"
  }
  return [get_property [lindex $points $index+1] arrival]
}

proc end_arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

# The level above drives an input into the view's pin capacitance, which is
# the whole net's, as one lump. The database drives the routed net, whose
# resistance delays the first load further (8 to 13 ps on the top's APB
# inputs, buffered 81 um from their pins). Paths are therefore timed from the
# port's arrival plus the driving cell's delay under a lumped load, so that
# the arc keeps the wire. Only that delay is taken from the lumped pass,
# because the clock tree's delays change there too, and with them every input
# delay that names a -reference_pin.
proc lumped_drive_delays {ports} {
  set delays {}
  set_delay_calculator lumped_cap
  foreach port $ports {
    foreach data_rf {rise fall} {
      foreach min_max {max min} {
        set path_ends [find_timing_paths -${data_rf}_from [get_ports $port] -path_delay $min_max \
          -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $path_ends {
          set port_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
          dict set delays "$port $data_rf $min_max" \
            [expr {[load_arrival $path_end $port] - $port_arrival}]
        }
      }
    }
  }
  set_delay_calculator dmp_ceff_elmore
  return $delays
}

proc start_arrival {path_end port data_rf min_max drive_delays} {
  if {![llength $drive_delays]} {
    return [load_arrival $path_end $port]
  }
  set key "$port $data_rf $min_max"
  if {![dict exists $drive_delays $key]} {
    utl::error FLW 988 "no lumped driving cell delay for $port $data_rf $min_max"
  }
  set port_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
  return [expr {$port_arrival + [dict get $drive_delays $key]}]
}

set port_nets [expr {[info exists ::env(VIEWS_PORT_NETS)] && $::env(VIEWS_PORT_NETS)}]

set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set output_ports [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
set data_inputs  [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]]

# Clock tree, as the database reports it: with derates, over every register
# and macro clock pin, and with the clock tree arcs of the partition views
foreach clock [dict keys $clock_ports] {
  set report [sta::redirect_string_begin; report_clock_latency -include_internal_latency \
    -clock [get_clocks $clock] -digits 3; sta::redirect_string_end]
  set edges ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edges "$from $to"
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
      puts $arcs "tree [dict get $clock_ports $clock] min $edges $early"
      puts $arcs "tree [dict get $clock_ports $clock] max $edges $late"
    }
  }
}

# Setup and hold from each input, with derates, since the level above does
# not derate a check. The driving cell is left out, because the level above
# adds its own.
set drive_delays {}
if {$port_nets} {
  set drive_delays [lumped_drive_delays $data_inputs]
}

set checks {}
set unclocked {}
set feedthroughs {}
foreach port $data_inputs {
  foreach data_rf {rise fall} {
    foreach min_max {max min} {
      set path_ends [find_timing_paths -${data_rf}_from [get_ports $port] -path_delay $min_max \
        -group_path_count 1 -endpoint_path_count 1]
      foreach path_end $path_ends {
        set end_pin [get_full_name [$path_end pin]]
        if {$end_pin in $output_ports} {
          dict set feedthroughs "$port $end_pin" 1
          continue
        }
        set data_delay [expr {[end_arrival $path_end] - \
          [start_arrival $path_end $port $data_rf $min_max $drive_delays]}]
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} {
          set role [expr {$min_max eq "max" ? "setup" : "hold"}]
          set sign [expr {$min_max eq "max" ? 1 : -1}]
          dict lappend unclocked "$port $role $data_rf" [expr {$sign * $data_delay}]
          continue
        }
        set clock_port [dict get $clock_ports [get_name [$edge clock]]]
        set clock_rf [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
        set clock_delay [ui_time [$path_end target_clk_delay]]
        set check_margin [ui_time [$path_end margin]]
        if {$min_max eq "max"} {
          set role setup
          set margin [expr {$data_delay - $clock_delay + $check_margin}]
        } else {
          set role hold
          set margin [expr {$clock_delay - $data_delay + $check_margin}]
        }
        set key "$port $role $clock_port $clock_rf $data_rf"
        if {![dict exists $checks $key] || $margin > [dict get $checks $key]} {
          dict set checks $key $margin
        }
      }
    }
  }
}

# A path bounded by set_max_delay or set_min_delay alone can end on a pin
# without a check, such as a gate input that case analysis blocks, and has
# no clock there. Its delay joins the port's checks, or becomes a check on
# the first clock when the port has none, which gives the same slack under
# the same bound.
dict for {key margins} $unclocked {
  lassign $key port role data_rf
  set margin [tcl::mathfunc::max {*}$margins]
  set edges [lsort -unique [lmap existing [dict keys $checks] {
    expr {[lindex $existing 0] eq $port ? [lrange $existing 2 3] : [continue]}
  }]]
  if {![llength $edges]} {
    set edges [list [list [lindex [dict values $clock_ports] 0] rise]]
  }
  foreach edge $edges {
    set check "$port $role [lindex $edge 0] [lindex $edge 1] $data_rf"
    if {![dict exists $checks $check] || $margin > [dict get $checks $check]} {
      dict set checks $check $margin
    }
  }
}

dict for {key margin} $checks {
  puts $arcs "check $key [format %.3f $margin]"
}

# Delays to the outputs, without derates, since the level above derates the
# view's arcs itself. Each is measured at every load of the table.
unset_timing_derate
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
puts $arcs "loads $loads"

set drive_delays {}
if {$port_nets && [dict size $feedthroughs]} {
  set drive_delays [lumped_drive_delays [lsort -unique [lmap pair [dict keys $feedthroughs] {lindex $pair 0}]]]
}

set edge_times {}
foreach clock [dict keys $clock_ports] {
  lassign [[get_clocks $clock] waveform] rise_time fall_time
  dict set edge_times $clock rise [ui_time $rise_time]
  dict set edge_times $clock fall [ui_time $fall_time]
}

set delays {}
foreach load $loads {
  set_load $load [all_outputs]
  foreach port $output_ports {
    foreach out_rf {rise fall} {
      set slews [dict create \
        max [get_property [get_ports $port] slew_max_$out_rf] \
        min [get_property [get_ports $port] slew_min_$out_rf]]

      foreach clock [dict keys $clock_ports] {
        foreach clock_rf {rise fall} {
          foreach min_max {max min} {
            set path_end [find_timing_paths -${clock_rf}_from [get_clocks $clock] \
              -${out_rf}_to [get_ports $port] -path_delay $min_max \
              -group_path_count 1 -endpoint_path_count 1]
            if {![llength $path_end]} continue
            set delay [expr {[end_arrival $path_end] - [dict get $edge_times $clock $clock_rf]}]
            dict lappend delays "$port [dict get $clock_ports $clock] edge $clock_rf $out_rf $min_max" \
              [format %.3f $delay] [format %.3f [dict get $slews $min_max]]
          }
        }
      }

      foreach pair [dict keys $feedthroughs] {
        lassign $pair input output
        if {$output ne $port} continue
        foreach in_rf {rise fall} {
          foreach min_max {max min} {
            set path_end [find_timing_paths -${in_rf}_from [get_ports $input] \
              -${out_rf}_to [get_ports $port] -path_delay $min_max \
              -group_path_count 1 -endpoint_path_count 1]
            if {![llength $path_end]} continue
            set delay [expr {[end_arrival $path_end] - \
              [start_arrival $path_end $input $in_rf $min_max $drive_delays]}]
            dict lappend delays "$port $input combinational $in_rf $out_rf $min_max" \
              [format %.3f $delay] [format %.3f [dict get $slews $min_max]]
          }
        }
      }
    }
  }
}

# A table is written only when every load has its value
dict for {key values} $delays {
  if {[llength $values] != 2 * [llength $loads]} {
    utl::error FLW 987 "arc $key is timed at only some loads"
  }
  set delay_values [lmap {delay slew} $values {set delay}]
  set slew_values  [lmap {delay slew} $values {set slew}]
  puts $arcs "delay $key $delay_values $slew_values"
}
close $arcs

exec python3 $project/flow/common/view_arcs.py $liberty $arcs_file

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
