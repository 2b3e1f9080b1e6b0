# ============================================================================
# report_port_offsets.tcl : port register clock offsets from the mean
# ============================================================================

# Run one corner per session (CORNERS=slow or CORNERS=fast), as
# report_hold_buffers.tcl does.
set project [file normalize [file join [file dirname [info script]] ../..]]
set stage_db $::env(STAGE_DB)
set stem [file rootname $stage_db]
set report_corner $::env(CORNERS)
if {[llength $report_corner] != 1} {
  utl::error FLW 993 "the report takes exactly one corner, not '$report_corner'"
}

set database [file join $::env(RESULTS_DIR) $stage_db]
set spef [file join $::env(RESULTS_DIR) $stem.spef]
if {[info exists ::env(SPEF_FILE)]} {
  set spef $::env(SPEF_FILE)
}
set constraints $project/constraints/$::env(DESIGN_NAME)_func.sdc
foreach file [list $database $spef $constraints] {
  if {![file readable $file]} {
    utl::error FLW 994 "cannot read $file"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

set ::clock_tree_built 1
read_sdc $constraints
read_spef $spef

# ============================================================================
# Clock pins
# ============================================================================

# Each arrival is taken midway between early and late, as the port budgets
# count from it.
proc midway {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set registers {}
set partitions {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "gbdt_partition"} {
    lappend partitions $pin
  } elseif {[string match fake* $master]} {
    continue
  } else {
    dict lappend registers [get_property [lindex [get_property $pin clocks] 0] full_name] $pin
  }
  dict set clock_pin_of [get_full_name $cell] $pin
}

set means {}
set late_means {}
set early_means {}
dict for {clock pins} $registers {
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  dict set late_means $clock [expr {[tcl::mathop::+ {*}$late] / [llength $pins]}]
  dict set early_means $clock [expr {[tcl::mathop::+ {*}$early] / [llength $pins]}]
  dict set means $clock [expr {[tcl::mathop::+ {*}[lmap pin $pins {midway $pin}]] / [llength $pins]}]
}

# ============================================================================
# Registers on port paths
# ============================================================================

# Every timed path, setup or hold, from an input other than a clock, and to
# an output. Paths to an output are taken several to an endpoint, because
# each start point counts. A limit reached would hide some of them. Each
# search frees the paths of the one before, so their pins are kept at once.
set path_limit 100000
set endpoint_limit 1000
set port_pins {}
set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min_max \
  -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] >= $path_limit} {
  utl::error FLW 995 "$path_limit paths from the inputs, so some may be missing"
}
foreach path $paths {
  set pin [get_property $path endpoint]
  dict set port_pins [get_full_name $pin] $pin
}

foreach delay {min max} {
  set paths [find_timing_paths -to [all_outputs] -path_delay $delay \
    -group_path_count $path_limit -endpoint_path_count $endpoint_limit -unique_paths_to_endpoint]
  if {[llength $paths] >= $path_limit} {
    utl::error FLW 996 "$path_limit $delay paths to the outputs, so some may be missing"
  }
  set per_output {}
  foreach path $paths {
    dict incr per_output [get_full_name [get_property $path endpoint]]
    set pin [get_property $path startpoint]
    dict set port_pins [get_full_name $pin] $pin
  }
  dict for {output count} $per_output {
    if {$count >= $endpoint_limit} {
      utl::error FLW 997 "$endpoint_limit $delay paths to $output, so some start points may be missing"
    }
  }
}

# Clock gates and SRAMs are counted apart and left out of the offsets.
set port_registers {}
set others {}
foreach pin [dict values $port_pins] {
  if {[$pin is_top_level_port]} {
    dict incr others "port"
    continue
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $clock_pin_of $cell_name]} {
    dict set port_registers $cell_name 1
  } elseif {[string match ICG* $master]} {
    dict incr others "clock gate"
  } elseif {[string match fake* $master]} {
    dict incr others "SRAM $master"
  } else {
    dict incr others "other $master"
  }
}

# ============================================================================
# Partition clocks
# ============================================================================

# Insertion delay of the partition view of this corner
proc view_arc {kind} {
  set key "[string toupper $::report_corner]_LIB_FILES"
  set view [lsearch -inline -glob $::env($key) *gbdt_partition_*.lib]
  if {$view eq ""} {
    utl::error FLW 998 "no partition view in $key"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] \
    {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 999 "no $kind clock tree arc in $view"
  }
  return [list [file tail $view] $value]
}

# A partition's clock is its clk pin's arrival plus its view's insertion
# delay, the maximum arc added to the late arrival and the minimum to the
# early one.
set partition_clocks {}
if {[llength $partitions]} {
  lassign [view_arc max] view max_arc
  lassign [view_arc min] view min_arc
  foreach pin $partitions {
    set late [expr {[get_property $pin arrival_max_rise] + $max_arc}]
    set early [expr {[get_property $pin arrival_min_rise] + $min_arc}]
    dict set partition_clocks $pin [expr {($late + $early) / 2.0}]
  }
}

# ============================================================================
# Offsets
# ============================================================================

# Rows of {clock, sinks, all sinks, {offset pin} of those on port paths}
set rows {}
dict for {clock pins} $registers {
  set offsets {}
  foreach pin $pins {
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
    lappend offsets [list [expr {[midway $pin] - [dict get $means $clock]}] [get_full_name $pin]]
  }
  lappend rows [list $clock registers [llength $pins] $offsets]
}
if {[llength $partitions]} {
  set offsets {}
  dict for {pin arrival} $partition_clocks {
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
    lappend offsets [list [expr {$arrival - [dict get $means clk]}] [get_full_name $pin]]
  }
  lappend rows [list clk "partition clocks" [llength $partitions] $offsets]
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(REPORTS_DIR)/${stem}_port_offsets_$report_corner.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}

say "$::env(DESIGN_NAME) $stage_db, [file tail $spef], [file tail $constraints], corner $report_corner"
say "clock arrivals midway between early and late, offsets from the mean of the clock's registers (ps)"
if {[llength $partitions]} {
  say [format "partition clocks: clk pin plus %s, max_clock_tree_path %.1f, min_clock_tree_path %.1f" \
    $view $max_arc $min_arc]
}
say ""

say [format "%-6s %-18s %5s %5s %7s  %-16s" clock "registers on" count "of" mean offset]
say [format "%-6s %-18s" "" "port paths"]
foreach row $rows {
  lassign $row clock sinks total offsets
  set mean [dict get $means $clock]
  if {![llength $offsets]} {
    say [format "%-6s %-18s %5d %5d %7.1f  %-16s" $clock $sinks 0 $total $mean none]
    continue
  }
  set sorted [lsort -real -index 0 $offsets]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  say [format "%-6s %-18s %5d %5d %7.1f  %+.1f to %+.1f" $clock $sinks [llength $offsets] $total \
    $mean $low $high]
}
say ""

say "extremes"
foreach row $rows {
  lassign $row clock sinks total offsets
  if {![llength $offsets]} continue
  set sorted [lsort -real -index 0 $offsets]
  foreach entry [list [lindex $sorted 0] [lindex $sorted end]] {
    say [format "  %-6s %-18s %+7.1f  %s" $clock $sinks {*}$entry]
  }
}
if {[llength $partitions]} {
  say ""
  say "partition clocks"
  dict for {pin arrival} $partition_clocks {
    say [format "  %-36s %7.1f (%+.1f)" [get_full_name $pin] $arrival [expr {$arrival - [dict get $means clk]}]]
  }
}
say ""

say "register means of every clock, late, early and midway"
dict for {clock mean} $means {
  say [format "  %-6s %5d  %7.1f %7.1f %7.1f" $clock [llength [dict get $registers $clock]] \
    [dict get $late_means $clock] [dict get $early_means $clock] $mean]
}
say ""

set ends none
if {[dict size $others]} {
  set ends [join [lmap {class count} $others {format "%s %d" $class $count}] ", "]
}
say "port path ends not counted: $ends"
close $report
