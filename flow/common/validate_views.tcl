# ============================================================================
# validate_views.tcl : port slacks of a routed level or its view
# ============================================================================

# One corner per session, given as the list of Liberty files in
# VALIDATE_LIBS. VALIDATE_SIDE is database, read by openroad from the routed
# database and its parasitics, or view, read by OpenSTA from the Liberty view
# inside a wrapper whose ports carry the view's pin names. Both sides read
# the same SDC and write one table, which compare_views.py matches line by
# line.
set side $::env(VALIDATE_SIDE)
set design $::env(DESIGN_NAME)
set constraints $::env(VALIDATE_SDC)
set table $::env(VALIDATE_TABLE)
set view_corner $::env(VALIDATE_CORNER)
if {$side ni {database view}} {
  error "VALIDATE_SIDE is database or view, not '$side'"
}

set inputs [list $constraints {*}$::env(VALIDATE_LIBS)]
if {$side eq "database"} {
  set database $::env(VALIDATE_ODB)
  set spef $::env(VALIDATE_SPEF)
  lappend inputs $database $spef
} else {
  set view $::env(VALIDATE_VIEW)
  lappend inputs $view
}
foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

foreach library $::env(VALIDATE_LIBS) {
  read_liberty $library
}

# ============================================================================
# Database
# ============================================================================

if {$side eq "database"} {
  read_db $database
  read_spef $spef
}

# ============================================================================
# View in its wrapper
# ============================================================================

# The wrapper's ports take the view's bus ranges in the view's own order,
# so that every bit meets the pin of the same name.
if {$side eq "view"} {
  read_liberty $view
  set view_cell [get_lib_cells -quiet */$design]
  if {[llength $view_cell] != 1} {
    error "$view holds no single cell $design"
  }

  set names {}
  set declarations {}
  set connections {}
  set port_iterator [$view_cell liberty_port_iterator]
  while {[$port_iterator has_next]} {
    set port [$port_iterator next]
    regsub {\[.*\]$} [$port bus_name] {} name
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      error "port $name of the view is $direction"
    }
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set member_iterator [$port member_iterator]
      while {[$member_iterator has_next]} {
        set member [$member_iterator next]
        regexp {\[(\d+)\]$} [get_name $member] -> index
        lappend indices $index
      }
      $member_iterator finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $port_iterator finish

  set wrapper [file rootname $table].v
  set stream [open $wrapper w]
  puts $stream "module view_top ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $design view (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream

  read_verilog $wrapper
  link_design view_top
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $constraints

# ============================================================================
# Port slacks
# ============================================================================

# A port without a timed path reads none. Clock ports give their latency
# below instead.
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set stream [open $table.tmp w]
puts $stream "corner $view_corner side $side design $design"
foreach port [lsort -dictionary -unique [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$port in $clock_ports} {
    puts $stream "port $port clock"
    continue
  }
  if {$direction in {power ground}} {
    puts $stream "port $port supply"
    continue
  }

  # OpenSTA gives an input without loads the negated input delay as its
  # slack, although no path starts there.
  if {$side eq "database" && $direction eq "input"} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      puts $stream "port $port input none none"
      continue
    }
  }
  set setup [slack_text [get_property $object slack_max]]
  set hold  [slack_text [get_property $object slack_min]]
  puts $stream "port $port $direction $setup $hold"
}

# ============================================================================
# Clock latency
# ============================================================================

# The latency includes the clock tree arcs of macros, the view's own among
# them, as report_clock_latency gives it.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set report [sta::redirect_string_begin; report_clock_latency -include_internal_latency \
    -clock [get_clocks $clock] -digits 2; sta::redirect_string_end]
  set edges ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edges "$from $to"
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
      puts $stream "clock $clock $edges $early $late"
    }
  }
}
puts $stream "end"
close $stream
file rename -force $table.tmp $table
