# ============================================================================
# touchup_routed.tcl : last slew, setup and hold repairs on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] route_retry.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set input_db      [setting TOUCHUP_INPUT_DB 5_4_fix.odb]
set output_db     [setting TOUCHUP_OUTPUT_DB 5_5_touchup.odb]
set constraints   [setting TOUCHUP_SDC $::env(CONSTRAINTS_SDC)]
set slew_margin   [setting TOUCHUP_SLEW_MARGIN 2]
set clock_limit   [setting TOUCHUP_CLOCK_SLEW 60]
set clock_corner  [setting TOUCHUP_CLOCK_CORNER typical]
set clock_margin  [setting TOUCHUP_CLOCK_MARGIN 5]
set setup_margin  [setting TOUCHUP_SETUP_MARGIN 5]
set hold_margin   [setting TOUCHUP_HOLD_MARGIN 10]
set swap_cells    [setting TOUCHUP_HOLD_SWAP_CELLS {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set hold_target   [setting TOUCHUP_HOLD_TARGET none]
set delay_cell    [setting TOUCHUP_HOLD_DELAY_CELL HB1xp67_ASAP7_75t_R]
set repeater_cell [setting TOUCHUP_REPEATER_CELL BUFx4f_ASAP7_75t_L]
set repeater_distance [setting TOUCHUP_REPEATER_DISTANCE 60]
set rounds        [setting TOUCHUP_ROUNDS 2]
set iterations    [setting TOUCHUP_ROUTE_ITERATIONS 2]
set repeat_iterations [setting TOUCHUP_REPEAT_ITERATIONS 2]
set repeats       [setting TOUCHUP_REPEATS 2]
set reroute_scope [setting TOUCHUP_REROUTE changed]

set stem [file rootname $output_db]
set report [open $::env(REPORTS_DIR)/$stem.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "input $input_db, output $output_db, constraints $constraints"
say "slew margin $slew_margin%, clock slew $clock_limit ps at $clock_corner less $clock_margin%,\
  setup margin $setup_margin ps, hold margin $hold_margin ps, hold target $hold_target ps,\
  repeater $repeater_cell beyond $repeater_distance um, at most $rounds rounds"

# ============================================================================
# Database
# ============================================================================

read_db $::env(RESULTS_DIR)/$input_db
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off judges register and macro clock pins at the typical corner
# against a limit of their own, which the flow's constraints do not carry.
set clock_target [expr {$clock_limit * (1.0 - $clock_margin / 100.0)}]

# ============================================================================
# Procedures
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]

# Sign-off's extraction of the database as it stands, read for every corner
proc extract {tag} {
  set spef $::env(RESULTS_DIR)/${::stem}_$tag.spef
  set db $::env(OBJECTS_DIR)/${::stem}_$tag.odb
  write_db $db
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_splash -no_init -exit \
    [file join $::script_dir extract_routed.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Clock pins that sign-off judges: those of registers and macros
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK" || ([$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} {
        dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  return $sinks
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] 1
    }
  }
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

proc pin_net {pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} {
    return NULL
  }
  return [[sta::sta_to_db_pin $pins] getNet]
}

# Rows {corner pin limit slew} over the limit less the margin. Register and
# macro clock pins count at the clock corner only, against the clock
# target. Every other pin of a clock net, a clock buffer's or a clock gate's
# input, counts at every corner against its own limit, as a data pin does,
# since sign-off judges it so.
proc slew_misses {} {
  set clocks [clock_nets]
  set sinks [clock_sinks]
  set misses {}
  foreach corner $::env(CORNERS) {
    set file [file join $::env(OBJECTS_DIR) touchup_slew.txt]
    report_check_types -max_slew -corner $corner -max_count 100000 -digits 1 > $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
      if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
      lassign $line pin limit slew
      set net [pin_net $pin]
      set on_clock [expr {$net ne "NULL" && [dict exists $clocks [$net getName]]}]
      if {$on_clock && [dict exists $sinks $pin]} {
        if {$corner ne $::clock_corner || $slew <= $::clock_target} continue
      } elseif {$slew <= $limit * (1.0 - $::slew_margin / 100.0)} {
        continue
      }
      lappend misses [list slew $corner $pin $limit $slew $on_clock]
    }
  }
  return $misses
}

# Rows {setup corner pin slack} of endpoints within the setup margin
proc setup_misses {} {
  set misses {}
  set limit [sta::time_sta_ui [expr {$::setup_margin * 1e-12}]]
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -slack_max $limit \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend misses [list setup $corner [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
    }
  }
  return $misses
}

# Rows {hold corner pin slack} of endpoints below the hold target, which is
# 'none' unless a level sets it
proc hold_misses {} {
  set misses {}
  if {$::hold_target eq "none"} {
    return $misses
  }
  set limit [sta::time_sta_ui [expr {$::hold_target * 1e-12}]]
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $limit \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend misses [list hold $corner [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
    }
  }
  return $misses
}

proc summary {when} {
  foreach corner $::env(CORNERS) {
    say [format "%-7s %-7s setup WNS %7.1f  hold WNS %6.1f" $when $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  set misses [concat [slew_misses] [setup_misses] [hold_misses]]
  foreach miss $misses {
    if {[lindex $miss 0] eq "slew"} {
      lassign $miss kind corner pin limit slew on_clock
      say [format "%-7s %-7s slew  %-48s %6.1f (limit %5.1f)%s" $when $corner $pin $slew $limit \
        [expr {$on_clock ? " clock" : ""}]]
    } else {
      lassign $miss kind corner pin slack
      say [format "%-7s %-7s %-5s %-48s %6.1f" $when $corner $kind $pin $slack]
    }
  }
  say "$when: [llength $misses] pins over"
  return $misses
}

proc endpoint_slack {pin min_max corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -to [get_pins $pin]] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

proc worst_endpoint_slack {pin min_max} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [endpoint_slack $pin $min_max $corner])}]
  }
  return $worst
}

# A hold miss gets a delay cell in front of its pin, at most two, each only
# while setup at the pin keeps 60 ps beyond the setup margin at every
# corner. A port is left as it is.
proc add_hold_delay {pin} {
  if {[llength [get_pins -quiet $pin]] == 0} {
    say "no repair for hold at $pin: not a cell pin"
    return 0
  }
  set added 0
  set lib_cell [lindex [get_lib_cells */$::delay_cell] 0]
  unset_dont_use $lib_cell
  while {$added < 2 && [worst_endpoint_slack $pin min] < $::hold_target} {
    if {[worst_endpoint_slack $pin max] < $::setup_margin + 60} {
      say [format "no further delay cell at %s: setup %.1f ps" $pin [worst_endpoint_slack $pin max]]
      break
    }
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin] \
      -buffer_name touchup_hold -net_name touchup_hold_net
    incr added
  }
  set_dont_use $lib_cell
  say [format "hold at %s: %d delay cells, hold %.1f ps, setup %.1f ps" $pin $added \
    [worst_endpoint_slack $pin min] [worst_endpoint_slack $pin max]]
  return $added
}

# A setup miss whose path runs through hold buffers is mended by putting a
# faster cell in place of the slowest of them, while hold at every corner
# keeps its margin, both at the endpoint and over the whole design. The
# cells are tried from the fastest, a plain buffer, through the hold
# buffers lighter than the one in place (TOUCHUP_HOLD_SWAP_CELLS), and the
# first that keeps hold stays. The hold repair of the earlier stages
# buffered some stream inputs for clock arrivals that the trims later
# moved.
proc swap_hold_buffer {pin corner} {
  set path_end [lindex [find_timing_paths -path_delay max -corner $corner -to [get_pins $pin]] 0]
  if {$path_end eq ""} {
    return 0
  }
  set best ""
  set best_delay 0
  set previous ""
  foreach point [get_property $path_end points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
      set inst [get_cells -of_objects $point_pin]
      if {[string match HB* [get_property $inst ref_name]] && $arrival - $previous > $best_delay} {
        set best [get_full_name $inst]
        set best_delay [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    return 0
  }

  set master [get_property [get_cells $best] ref_name]
  set candidates {}
  foreach cell $::swap_cells {
    if {[regsub {_ASAP7.*} $cell ""] eq [regsub {_ASAP7.*} $master ""]} break
    lappend candidates $cell
  }
  set before {}
  foreach check_corner $::env(CORNERS) {
    dict set before $check_corner [sta::worst_slack -min -corner $check_corner]
  }
  foreach cell $candidates {
    replace_cell $best [lindex [get_lib_cells */$cell] 0]
    set keep 1
    foreach check_corner $::env(CORNERS) {
      set floor [expr {min($::hold_margin, [dict get $before $check_corner])}]
      if {[endpoint_slack $pin min $check_corner] < $::hold_margin ||
          [sta::worst_slack -min -corner $check_corner] < $floor} {
        set keep 0
      }
    }
    if {$keep} {
      say [format "swapped %s: %s -> %s on %s, setup %.1f ps at %s" $best $master $cell $pin \
        [endpoint_slack $pin max $corner] $corner]
      return 1
    }
  }
  replace_cell $best [lindex [get_lib_cells */$master] 0]
  say "kept $best ($master) on $pin: hold would fall below its margin with [join $candidates {, }]"
  return 0
}

# The next stronger cell of the same function and threshold, by drive
# strength in the name (BUFx3 to BUFx4f and so on)
proc stronger {master} {
  if {![regexp {^(.*)x(\d+)(p\d+)?(f?)_(ASAP7_75t_\w+)$} $master -> base whole fraction fast suffix]} {
    return ""
  }
  set strength [expr {$whole + ($fraction eq "" ? 0 : [string range $fraction 1 end] / 10.0)}]
  set best ""
  set best_strength 1e9
  foreach cell [get_lib_cells -quiet */${base}x*_$suffix] {
    set name [get_name $cell]
    if {[dict exists $::dont_use $name]} continue
    if {![regexp {^.*x(\d+)(p\d+)?(f?)_} $name -> other_whole other_fraction]} continue
    set other [expr {$other_whole + ($other_fraction eq "" ? 0 : [string range $other_fraction 1 end] / 10.0)}]
    if {$other > $strength && $other < $best_strength} {
      set best $name
      set best_strength $other
    }
  }
  return $best
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    dict set dont_use [get_name $cell] 1
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A leaf that its strongest buffer cannot drive is split in two: a copy of
# the buffer on the same input takes the loads nearer to the far end, and
# each buffer moves to the middle of its own loads.
proc split_leaf {net driver} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm [iterm_point $iterm]
    }
  }
  set count [expr {[llength $loads] / 2}]
  if {$count < 2} {
    return 0
  }

  # two groups from the two loads farthest apart
  set far 0
  set ends {}
  foreach {a pa} $loads {
    foreach {b pb} $loads {
      set distance [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
      if {$distance > $far} {
        set far $distance
        set ends [list $pa $pb]
      }
    }
  }
  set centers $ends
  for {set pass 0} {$pass < 8} {incr pass} {
    set groups [list {} {}]
    foreach {iterm point} $loads {
      set side 0
      set best 1e18
      foreach index {0 1} {
        lassign [lindex $centers $index] cx cy
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$distance < $best} {
          set best $distance
          set side $index
        }
      }
      lset groups $side [concat [lindex $groups $side] [list $iterm $point]]
    }
    set centers {}
    foreach group $groups {
      set sx 0
      set sy 0
      set n 0
      foreach {iterm point} $group {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
        incr n
      }
      if {$n == 0} {
        return 0
      }
      lappend centers [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }

  # The group farther from the buffer goes to the copy.
  lassign [iterm_point $driver] dx dy
  set distances {}
  foreach center $centers {
    lappend distances [expr {abs([lindex $center 0] - $dx) + abs([lindex $center 1] - $dy)}]
  }
  set moved [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
  set kept [expr {1 - $moved}]

  set input [[$inst findITerm A] getNet]
  set master [[$inst getMaster] getName]
  set name [$inst getName]_split
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set db_net [odb::dbNet_create $block [$net getName]_split]
  $db_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $db_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $db_net
  foreach {iterm point} [lindex $groups $moved] {
    $iterm disconnect
    $iterm connect $db_net
  }

  # Two groups that lie on either side of the driver's column put both
  # buffers in one column, and the trunk's branches to their inputs then
  # leave it at one point. The router left a V4 cut spacing violation
  # there on the top, through four runs. The copy therefore stands
  # TOUCHUP_SPLIT_OFFSET um aside when it comes within 2 um of that column.
  set copy_center [lindex $centers $moved]
  set kept_center [lindex $centers $kept]
  set apart [expr {[lindex $copy_center 0] - [lindex $kept_center 0]}]
  if {abs($apart) < 2 * $::dbu} {
    set offset [expr {[setting TOUCHUP_SPLIT_OFFSET 3] * $::dbu}]
    lset copy_center 0 [expr {[lindex $kept_center 0] + ($apart >= 0 ? $offset : -$offset)}]
    say [format "split copy moved %.2f um aside of the driver's column" [expr {$offset / double($::dbu)}]]
  }

  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach {cell center} [list $copy $copy_center $inst $kept_center] {
    $cell setLocation [expr {int([lindex $center 0] - $width / 2)}] [expr {int([lindex $center 1] - $height / 2)}]
    $cell setPlacementStatus PLACED
  }
  say [format "split %s (%s): %d loads stay, %d go to %s" [$net getName] $master \
    [expr {[llength [lindex $groups $kept]] / 2}] [expr {[llength [lindex $groups $moved]] / 2}] $name]
  return 1
}

# A data pin whose slew comes from a long routed wire gets a repeater
# halfway along the straight line from its driver, driving that pin alone.
# A stronger driver does not mend such a wire: the wire's own resistance
# sets the slew at its far end. Returns 1 if a repeater was added.
proc add_repeater {pin driver} {
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} {
    return 0
  }
  lassign [iterm_point $driver] dx dy
  lassign [iterm_point [sta::sta_to_db_pin $pins]] px py
  set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($::dbu)}]
  if {$distance <= $::repeater_distance} {
    return 0
  }
  set x [expr {($dx + $px) / 2.0 / $::dbu}]
  set y [expr {($dy + $py) / 2.0 / $::dbu}]
  insert_buffer -buffer_cell $::repeater_cell -load_pins $pins -location [list $x $y] \
    -buffer_name touchup_repeater -net_name touchup_repeater_net
  say [format "repeater %s for %s, %.1f um from its driver %s, at (%.1f, %.1f)" $::repeater_cell \
    $pin $distance [[$driver getInst] getName] $x $y]
  return 1
}

# Hold misses come first, then setup misses, then slew misses: every
# timing figure is read on the extracted routing, before any clock change
# of the round. A net that a repair creates has no parasitics until the
# next round routes it, so a hold figure read after a clock leaf is split
# is not that of the layout.
#
# One repair for each driver of a pin over its slew limit: a repeater where
# the pin is a data pin more than TOUCHUP_REPEATER_DISTANCE from its
# driver, else a stronger cell where there is one, else a split leaf where
# the pin is a register or macro clock pin. Any other driver that is
# already the strongest of its kind is reported and left; a tree net above
# the leaves is not split, since its copy would move every register behind
# the moved loads.
proc repair {misses} {
  set block [ord::get_db_block]
  set sinks [clock_sinks]
  set done {}
  set changes 0
  set ordered {}
  foreach kind {hold setup slew} {
    foreach miss $misses {
      if {[lindex $miss 0] eq $kind} {
        lappend ordered $miss
      }
    }
  }
  foreach miss $ordered {
    if {[lindex $miss 0] eq "setup"} {
      lassign $miss kind corner pin slack
      for {set swap 0} {$swap < 3 && [endpoint_slack $pin max $corner] < $::setup_margin} {incr swap} {
        if {![swap_hold_buffer $pin $corner]} break
        incr changes
      }
      if {[endpoint_slack $pin max $corner] < $::setup_margin} {
        say [format "no repair for setup at %s: %.1f ps at %s" $pin [endpoint_slack $pin max $corner] $corner]
      }
      continue
    }
    if {[lindex $miss 0] eq "hold"} {
      set pin [lindex $miss 2]
      if {[dict exists $done hold:$pin]} continue
      dict set done hold:$pin 1
      incr changes [add_hold_delay $pin]
      continue
    }
    lassign $miss kind corner pin limit slew on_clock
    set net [pin_net $pin]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      say "no cell drives $pin, left as it is"
      continue
    }
    set inst [$driver getInst]
    if {!$on_clock} {
      if {![dict exists $done repeater:$pin]} {
        dict set done repeater:$pin [add_repeater $pin $driver]
        incr changes [dict get $done repeater:$pin]
      }
      if {[dict get $done repeater:$pin]} continue
    }
    if {[dict exists $done [$inst getName]]} continue
    dict set done [$inst getName] 1
    set master [[$inst getMaster] getName]
    set better [stronger $master]
    # A clock leaf driven by x16 or more is split at once: a stronger
    # driver moves the slew at its far pins little (BUFx16f to BUFx24 took
    # the top's partition clock pins from 64.1 to 61.4 ps at TT).
    if {$on_clock && [dict exists $sinks $pin] && [regexp {x(\d+)} $master -> strength] &&
        $strength >= 16 && [split_leaf $net $driver]} {
      dict set done [$inst getName]_split 1
      incr changes
      continue
    }
    if {$better ne ""} {
      replace_cell [$inst getName] [lindex [get_lib_cells */$better] 0]
      say "resized [$inst getName]: $master -> $better (for $pin, $slew ps)"
      incr changes
    } elseif {$on_clock && [dict exists $sinks $pin] && [split_leaf $net $driver]} {
      dict set done [$inst getName]_split 1
      incr changes
    } else {
      say "no repair for $pin: [$inst getName] is $master"
    }
  }
  return $changes
}

# ============================================================================
# Snapshot helpers
# ============================================================================

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $insts $nets]
}

proc route_args {iterations} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  lappend route_args -droute_end_iter $iterations
  lappend route_args -output_drc $::env(REPORTS_DIR)/${::stem}_drc.rpt -verbose 1
  return $route_args
}

# Router violations of the last run, on the named nets and elsewhere. The
# nets named by a violation on a routed net are returned, the other net of
# a short or a spacing violation among them.
proc routed_violations {routed_names} {
  set channel [open $::env(REPORTS_DIR)/${::stem}_drc.rpt]
  set on_routed 0
  set elsewhere 0
  set nets {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set hit 0
    set named {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        # The report escapes the brackets of a flattened name.
        set name [string map {\\ ""} $name]
        lappend named $name
        if {[dict exists $routed_names $name]} {
          set hit 1
        }
      }
    }
    if {$hit} {
      incr on_routed
      say "violation on a rerouted net: $line"
      foreach name $named {
        dict set nets $name 1
      }
    } else {
      incr elsewhere
    }
  }
  close $channel
  return [list $on_routed $elsewhere [dict keys $nets]]
}

# ============================================================================
# Rounds
# ============================================================================

# The SDC picks the reference register of the port budgets from the clock
# arrivals as it is read, so it is read after the parasitics, as sign-off
# does. Read before them, its pick lay 12 ps early at SS on the top.
extract input
set ::clock_tree_built 1
read_sdc $constraints
set misses [summary before]
set round 0
set rerouted_total 0
while {[llength $misses] && $round < $rounds} {
  incr round
  say "round $round"
  remove_fillers
  lassign [snapshot] before_insts before_nets

  global_route -start_incremental
  if {[catch {repair $misses} changes]} {
    utl::error FLW 996 "repairs failed: $::errorInfo"
  }
  if {$changes == 0} {
    global_route -end_incremental
    say "round $round: nothing that can be repaired here"
    filler_placement $::env(FILL_CELLS)
    break
  }

  # Only new and resized cells may move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} continue
    if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
    if {[lrange [dict get $before_insts $name] 1 2] ne [$inst getLocation]} continue
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED COVER}} continue
    lappend locked $inst $status
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -global \
    -left [setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0] \
    -right [setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0]
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  utl::info FLW 990 "Placement violations [check_placement -verbose]."

  # Nets whose pins changed, or whose cells changed master or place
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
      dict set changed_insts $name 1
      set was [expr {[dict exists $before_insts $name] ? [dict get $before_insts $name] : "new"}]
      say "changed $name $was -> $now"
    }
  }
  set reroute {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      lappend reroute $net
    }
  }
  say "round $round: [dict size $changed_insts] instances changed, [llength $reroute] nets touched"
  # With TOUCHUP_REROUTE = all, every signal net but the untouched clock
  # nets loses its wires as well, and the router runs to the flow's end
  # iteration from the guides, as the route stage does. Routed back into the
  # read-back top, the touched nets alone cost 20 to 25 minutes a router
  # start, as many as the route stage's whole run, and the router lost the
  # access points of untouched scan inputs in its third iteration.
  set route_iterations $::iterations
  if {$::reroute_scope eq "all"} {
    set clocks [clock_nets]
    set touched_names {}
    foreach net $reroute {
      dict set touched_names [$net getName] 1
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $touched_names [$net getName]]} continue
      if {[dict exists $clocks [$net getName]]} continue
      lappend reroute $net
    }
    set route_iterations $::env(DETAILED_ROUTE_END_ITERATION)
  }
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  say "round $round: [dict size $changed_insts] instances changed, [llength $reroute] nets rerouted:\
    [lmap net [lrange $reroute 0 19] {$net getName}]"
  incr rerouted_total [llength $reroute]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt

  # Read back unchanged, the routed top gave the router 310 spacing
  # violations on M1 and M2 that no later iteration cleared, on a layout
  # that sign-off's DRC passed. The router therefore runs a fixed number of
  # iterations, and only a violation on a net that this round routed stops
  # the stage.
  set ::route_retry_nets {}
  detailed_route {*}[route_args $route_iterations]
  set routed_names {}
  foreach net [concat $reroute $::route_retry_nets] {
    dict set routed_names [$net getName] 1
  }
  if {[llength $::route_retry_nets]} {
    say "round $round: routed again after a lost access point:\
      [lmap net $::route_retry_nets {$net getName}]"
    incr rerouted_total [llength $::route_retry_nets]
  }
  lassign [routed_violations $routed_names] on_routed elsewhere violating
  say "round $round: router violations on rerouted nets $on_routed, on other wires $elsewhere"

  # A violation that the router leaves on a net of this round is retried:
  # every signal net that such a violation names loses its wires, the other
  # net of a short among them, and the router runs again, at most twice.
  # On the read-back top, with the touched nets alone routed, a split clock
  # leaf kept a V4 cut spacing violation on its trunk through runs of one
  # to three optimization iterations, a resized repeater's net kept nine M3
  # shorts against an untouched neighbour through runs of one and two, and
  # the router lost the access points of untouched scan inputs in its
  # iteration 2 (DRT-1231), each restart costing 25 to 50 minutes. The top
  # therefore routes every signal net again (TOUCHUP_REROUTE = all).
  for {set repeat 1} {$on_routed && $repeat <= $::repeats} {incr repeat} {
    say "round $round: routed again ($repeat) with $::repeat_iterations iterations: $violating"
    foreach name $violating {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        utl::error FLW 987 "router violation on $name, which is not in the database"
      }
      if {[$net isSpecial]} continue
      dict set routed_names [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set ::route_retry_nets {}
    detailed_route {*}[route_args $::repeat_iterations]
    foreach net $::route_retry_nets {
      dict set routed_names [$net getName] 1
    }
    incr rerouted_total [llength $::route_retry_nets]
    lassign [routed_violations $routed_names] on_routed elsewhere violating
    say "round $round: after run $repeat, router violations on rerouted nets $on_routed,\
      on other wires $elsewhere"
  }
  if {$on_routed} {
    utl::error FLW 994 "$on_routed router violations on the nets that this stage routed"
  }
  if {![design_is_routed]} {
    utl::error FLW 992 "the design has unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  utl::info FLW 993 "Placement violations [check_placement -verbose]."
  global_connect

  extract round$round
  set misses [summary "round$round"]
}

write_db $::env(RESULTS_DIR)/$output_db
say "rounds $round, nets rerouted $rerouted_total, pins over at the end [llength $misses]"
close $report
