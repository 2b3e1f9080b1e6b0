# ============================================================================
# report_hold_buffers.tcl : hold buffers by class, clock insertion and skew
# ============================================================================

# Run one corner per session (CORNERS=slow or CORNERS=fast). With both
# loaded, the fast corner's clock arrivals read 7 to 9 ps early.
set project [file normalize [file join [file dirname [info script]] ../..]]
set stage_db $::env(STAGE_DB)
set stem [file rootname $stage_db]
set report_corner $::env(CORNERS)
if {[llength $report_corner] != 1} {
  utl::error FLW 971 "the report takes exactly one corner, not '$report_corner'"
}

set database [file join $::env(RESULTS_DIR) $stage_db]
set spef [file join $::env(RESULTS_DIR) $stem.spef]
if {[info exists ::env(SPEF_FILE)]} {
  set spef $::env(SPEF_FILE)
}
foreach file [list $database $spef] {
  if {![file readable $file]} {
    utl::error FLW 972 "cannot read $file"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

set ::clock_tree_built 1
read_sdc $project/constraints/$::env(DESIGN_NAME).sdc
read_spef $spef

set block [ord::get_db_block]

# ============================================================================
# Hold buffers
# ============================================================================

# repair_timing names each hold buffer holdN. A name of that form on any
# other cell means the naming has changed, so the count would be wrong.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    utl::error FLW 973 "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  lappend hold_buffers $inst
}
if {![llength $hold_buffers]} {
  utl::error FLW 974 "no hold buffers in $database"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Registers, clock gates, SRAMs and partitions end a trace.
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm getNet] eq "NULL"} continue
    if {$direction eq "input" && [$iterm isInputSignal]} { lappend found $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc sink_class {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$name eq "gbdt_partition"} { return "partition input" }
  if {[regexp {^fake(ram|regfile)} $name]} { return "SRAM input" }
  if {[string match SDF* $name] && $pin eq "SI"} { return "scan input" }
  if {[string match SDF* $name] && $pin eq "SE"} { return "scan enable" }
  if {[regexp {^(SDF|DFF)} $name] && $pin eq "D"} { return "register data" }
  if {[string match ICG* $name]} { return "clock gate enable" }
  return "other: $name/$pin"
}

proc source_class {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  if {$name eq "gbdt_partition"} { return "partition output" }
  if {[regexp {^fake(ram|regfile)} $name]} { return "SRAM output" }
  if {[regexp {^(SDF|DFF)} $name]} { return "register" }
  return "other: $name/[[$iterm getMTerm] getName]"
}

# The traces pass buffers and up to this many logic gates. SDFHx1 has only
# QN, so most register outputs reach their loads through an inverter.
set logic_depth 6

# Sinks beyond a net, as {class pin logic}, where logic is the number of
# gates passed on the way
proc sinks_of {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list "output port" [$bterm getName] $depth]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_boundary $inst]} {
        lappend found [list [sink_class $iterm] "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
        continue
      }
      set next [expr {$depth + ![is_buffer $inst]}]
      if {$next > $::logic_depth} {
        lappend found [list "other: logic deeper than $::logic_depth gates" [$inst getName] $depth]
        continue
      }
      foreach output [signal_pins $inst output] {
        set load [$output getNet]
        if {[dict exists $seen $load]} continue
        dict set seen $load 1
        lappend pending [list $load $next]
      }
    }
  }
  return $found
}

# Start points behind a net, as {class logic}
proc sources_of {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend found [list "input port" $depth] }
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $drivers] && ![llength [$net getBTerms]]} {
      lappend found [list "other: undriven" $depth]
    }
    foreach driver $drivers {
      set inst [$driver getInst]
      if {[is_boundary $inst]} {
        lappend found [list [source_class $driver] $depth]
        continue
      }
      set next [expr {$depth + ![is_buffer $inst]}]
      set inputs [signal_pins $inst input]
      if {![llength $inputs]} {
        lappend found [list "other: [[$inst getMaster] getName]" $depth]
        continue
      }
      if {$next > $::logic_depth} {
        lappend found [list "other: logic deeper than $::logic_depth gates" $depth]
        continue
      }
      foreach input $inputs {
        set from [$input getNet]
        if {[dict exists $seen $from]} continue
        dict set seen $from 1
        lappend pending [list $from $next]
      }
    }
  }
  return $found
}

# A buffer that serves several classes is counted once, in the first class
# of these lists that it serves. Functional sinks come before the scan
# input, because a buffer that also delays a functional path stays whatever
# order the scan chains take.
set sink_order {
  "SRAM input" "partition input" "output port" "register data" "clock gate enable"
  "scan enable" "scan input"
}
set source_order {"partition output" "input port" "SRAM output" "register"}

proc first_class {classes order} {
  foreach class $order {
    if {$class in $classes} { return $class }
  }
  return [lindex [lsort $classes] 0]
}

set counts {}
set endpoints {}
set others {}
set mixed 0
set with_scan 0
set through_logic 0
set masters {}
foreach inst $hold_buffers {
  dict incr masters [[$inst getMaster] getName]
  set output [lindex [signal_pins $inst output] 0]
  set input [lindex [signal_pins $inst input] 0]

  set sinks {}
  if {$output ne ""} { set sinks [sinks_of [$output getNet]] }
  if {![llength $sinks]} { set sinks [list [list "other: no load" [$inst getName] 0]] }
  set classes [lsort -unique [lmap entry $sinks {lindex $entry 0}]]
  if {[llength $classes] > 1} { incr mixed }
  if {"scan input" in $classes} { incr with_scan }
  set sink [first_class $classes $sink_order]
  set logic 0
  foreach entry $sinks {
    lassign $entry class pin depth
    if {$class ne $sink} continue
    dict set endpoints $sink $pin 1
    if {$depth} { set logic 1 }
  }
  incr through_logic $logic
  if {[string match other* $sink]} {
    dict incr others $sink
    set sink other
  }

  set sources {}
  if {$input ne ""} { set sources [sources_of [$input getNet]] }
  if {![llength $sources]} { set sources [list [list "other: undriven" 0]] }
  set source [first_class [lsort -unique [lmap entry $sources {lindex $entry 0}]] $source_order]
  if {[string match other* $source]} {
    dict incr others $source
    set source other
  }
  dict incr counts "$sink,$source"
}

# ============================================================================
# Clock arrivals
# ============================================================================

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set registers {}
set srams {}
set partitions {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "gbdt_partition"} {
    lappend partitions $pin
  } elseif {[string match fake* $master]} {
    lappend srams $pin
  } else {
    dict lappend registers [get_property [lindex [get_property $pin clocks] 0] full_name] $pin
  }
}

# Insertion delay of the partition view of this corner
proc view_arc {kind} {
  set key "[string toupper $::report_corner]_LIB_FILES"
  set view [lsearch -inline -glob $::env($key) *gbdt_partition_*.lib]
  if {$view eq ""} {
    utl::error FLW 975 "no partition view in $key"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] \
    {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 976 "no $kind clock tree arc in $view"
  }
  return [list [file tail $view] $value]
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(REPORTS_DIR)/${stem}_hold_buffers_$report_corner.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}

say "$::env(DESIGN_NAME) $stage_db, [file tail $spef], corner $report_corner"
say ""
say [format "hold buffers %d (%s)" [llength $hold_buffers] \
  [join [lmap {master count} $masters {format "%s %d" $master $count}] ", "]]
say "serving several sink classes $mixed, a scan input among them $with_scan, through logic $through_logic"
say ""

set rows [concat $sink_order other]
set columns [concat $source_order other]
set header [format "%-20s %9s %7s" "sink \\ source" endpoints total]
set labels {"partition output" partition "input port" port "SRAM output" SRAM register register other other}
foreach column $columns { append header [format " %9s" [dict get $labels $column]] }
say $header
set column_totals {}
foreach row $rows {
  set total 0
  set line ""
  foreach column $columns {
    set count 0
    if {[dict exists $counts "$row,$column"]} { set count [dict get $counts "$row,$column"] }
    incr total $count
    dict incr column_totals $column $count
    append line [format " %9d" $count]
  }
  set ends 0
  if {[dict exists $endpoints $row]} { set ends [dict size [dict get $endpoints $row]] }
  say [format "%-20s %9d %7d%s" $row $ends $total $line]
}
set line [format "%-20s %9s %7d" total "" [llength $hold_buffers]]
foreach column $columns { append line [format " %9d" [dict get $column_totals $column]] }
say $line
dict for {class count} $others {
  say [format "  %-50s %5d" $class $count]
}
say ""

say [format "%-36s %5s  %-26s %-26s" "clock pins at $report_corner" count \
  "late min/mean/max skew" "early min/mean/max skew"]
dict for {clock pins} $registers {
  set late [spread [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set early [spread [lmap pin $pins {get_property $pin arrival_min_rise}]]
  say [format "%-36s %5d  %6.1f %6.1f %6.1f %5.1f  %6.1f %6.1f %6.1f %5.1f" "$clock registers" \
    [llength $pins] {*}$late [expr {[lindex $late 2] - [lindex $late 0]}] \
    {*}$early [expr {[lindex $early 2] - [lindex $early 0]}]]
  dict set means $clock [list [lindex $late 1] [lindex $early 1]]
}
lassign [dict get $means clk] late_mean early_mean

foreach pin $srams {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  say [format "  %-40s  %6.1f (%+6.1f)         %6.1f (%+6.1f)" [get_full_name $pin] \
    $late [expr {$late - $late_mean}] $early [expr {$early - $early_mean}]]
}

if {[llength $partitions]} {
  lassign [view_arc max] view max_arc
  lassign [view_arc min] view min_arc
  say ""
  say [format "partition clocks, %s: max_clock_tree_path %.1f ps, min_clock_tree_path %.1f ps" \
    $view $max_arc $min_arc]
  say [format "%-36s  %-26s %-26s" "" "late pin, +max arc (gap)" "early pin, +min arc (gap)"]
  foreach pin $partitions {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set late_clock [expr {$late + $max_arc}]
    set early_clock [expr {$early + $min_arc}]
    say [format "  %-34s  %6.1f %6.1f (%+6.1f)     %6.1f %6.1f (%+6.1f)" [get_full_name $pin] \
      $late $late_clock [expr {$late_clock - $late_mean}] \
      $early $early_clock [expr {$early_clock - $early_mean}]]
  }
}
close $report
