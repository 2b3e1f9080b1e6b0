# ============================================================================
# fix_routed.tcl : repairs on a routed database, then incremental routing
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set input_db       [setting FIX_INPUT_DB 5_3_fillcell.odb]
set output_db      [setting FIX_OUTPUT_DB 5_4_fix.odb]
set constraints    [setting FIX_SDC $::env(CONSTRAINTS_SDC)]
set design_repair  [setting FIX_REPAIR_DESIGN 1]
set slew_margin    [setting FIX_SLEW_MARGIN [setting SLEW_MARGIN 0]]
set cap_margin     [setting FIX_CAP_MARGIN [setting CAP_MARGIN 0]]
set setup_repair   [setting FIX_REPAIR_SETUP 0]
set setup_margin   [setting FIX_SETUP_MARGIN 0]
set setup_sequence [setting FIX_SETUP_SEQUENCE vt_swap,sizeup,buffer]
set hold_repair    [setting FIX_REPAIR_HOLD 1]
# The extraction is sign-off's, but every signal net is routed again after
# the repair. At 5 ps the top's worst endpoint came back from +5.0 ps to
# -0.7 ps at sign-off, so the margin is 10 ps (48 endpoints at the top).
set hold_margin    [setting FIX_HOLD_MARGIN 10]
set change_limit   [setting FIX_CHANGE_LIMIT 3]
set antenna_rounds [setting FIX_ANTENNA_ROUNDS 2]

set stem [file rootname $output_db]
set report [open $::env(REPORTS_DIR)/$stem.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "input $input_db, output $output_db, constraints $constraints"
say "repair design $design_repair (slew margin $slew_margin%, capacitance margin $cap_margin%),\
  setup $setup_repair (margin $setup_margin, moves $setup_sequence),\
  hold $hold_repair (margin $hold_margin), change limit $change_limit%"

# ============================================================================
# Database and parasitics
# ============================================================================

set input_spef $::env(RESULTS_DIR)/${stem}_input.spef
set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/$input_db
set ::env(EXTRACT_SPEF) $input_spef
exec [info nameofexecutable] -no_splash -no_init -exit \
  [file join [file dirname [info script]] extract_routed.tcl] >@ stdout 2>@ stderr

read_db $::env(RESULTS_DIR)/$input_db
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_sdc $constraints
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The constraints as read, for the finishing steps of a revision whose
# database starts here
write_sdc $::env(RESULTS_DIR)/$stem.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Net names
# ============================================================================

# A net that carries a port's name without being on that port is written
# to Verilog as the port bit, which then has two drivers. Stitching leaves
# one where a scan-out port's tie net also fed other cells (scan_out[0] and
# [1] of the partition), so such nets are renamed.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  $net rename [string trim [regsub -all {\W+} $name _] _]_inner
  incr renamed
}
say "nets renamed off port names: $renamed"

# ============================================================================
# Timing summary
# ============================================================================

# Rows {pin limit value slack} of one design-rule check at one corner, the
# violations or else the worst pins
proc check_rows {check corner violators {count 1}} {
  set file [file join $::env(OBJECTS_DIR) fix_checks.txt]
  if {$violators} {
    report_check_types $check -corner $corner -violators -digits 1 > $file
  } else {
    report_check_types $check -corner $corner -max_count $count -digits 1 > $file
  }
  set channel [open $file]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]]} {
      lappend rows [lrange $line 0 3]
    }
  }
  close $channel
  return $rows
}

proc summary {when} {
  foreach corner $::env(CORNERS) {
    set slews [check_rows -max_slew $corner 1]
    set worst [lindex [check_rows -max_slew $corner 0] 0]
    say [format "%-7s %-5s setup WNS %7.1f TNS %9.1f  hold WNS %6.1f TNS %8.1f  slew %3d over, worst %s %.1f  cap %d over  fanout %d over" \
      $when $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
      [llength $slews] [lindex $worst 0] [lindex $worst 2] \
      [llength [check_rows -max_capacitance $corner 1]] [llength [check_rows -max_fanout $corner 1]]]
    report_check_types -max_slew -max_capacitance -max_fanout -corner $corner -violators -digits 1 \
      >> $::env(REPORTS_DIR)/${::stem}_checks_$when.txt
  }
}

file delete $::env(REPORTS_DIR)/${stem}_checks_before.txt $::env(REPORTS_DIR)/${stem}_checks_after.txt
summary before

# ============================================================================
# Clock network
# ============================================================================

# Clock nets are held for the repairs, and the marks are lifted before the
# database is written. The cells on them are not held, because a held
# register or clock gate also refuses a buffer in front of its data pins
# (RSZ-3006). A clock net that changes all the same stops the stage below.
set ::clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets [$net getName] 1
  }
}

set held {}
dict for {name _} $clock_nets {
  set net [$block findNet $name]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
say "clock nets held: [dict size $clock_nets]"

# ============================================================================
# Violations
# ============================================================================

# The stage repairs only a database that fails sign-off's own limits, since
# any repair is followed by a full detailed route. Clock nets are left to
# the tree's settings and do not count.
proc violations {} {
  set count 0
  foreach corner $::env(CORNERS) {
    foreach check {-max_slew -max_capacitance -max_fanout} {
      foreach row [check_rows $check $corner 1] {
        set pin [lindex $row 0]
        set net ""
        set bterm [[ord::get_db_block] findBTerm $pin]
        if {$bterm ne "NULL"} {
          set net [[$bterm getNet] getName]
        } elseif {[llength [get_pins -quiet $pin]]} {
          set db_net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
          if {$db_net ne "NULL"} { set net [$db_net getName] }
        }
        if {$net ne "" && [dict exists $::clock_nets $net]} continue
        incr count
      }
    }
    if {[sta::worst_slack -min -corner $corner] < 0} { incr count }
    if {$::setup_repair && [sta::worst_slack -max -corner $corner] < 0} { incr count }
  }
  return $count
}

set failing [violations]
say "violations at sign-off's limits, clock nets aside: $failing"
if {$failing == 0} {
  foreach net $held {
    $net setDoNotTouch 0
  }
  say "nothing to repair: the routed database is kept as it is"
  close $report
  close [open $::env(REPORTS_DIR)/${stem}_changes.txt w]
  if {$renamed} {
    write_db $::env(RESULTS_DIR)/$output_db
  } else {
    file copy -force $::env(RESULTS_DIR)/$input_db $::env(RESULTS_DIR)/$output_db
  }
  exit
}

# ============================================================================
# Snapshot
# ============================================================================

remove_fillers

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

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# ============================================================================
# Repairs
# ============================================================================

# The global router tracks every net that the repairs create or change
# from here on, so that each gets guides for the detailed router. Started
# after the repairs, it left their new nets without guides, and so without
# wires (FLW-0983 on the top).
global_route -start_incremental

# Timing reads the extracted parasitics. The nets that repair_design
# changes are estimated from their placement: estimated from the global
# routes of a routed database, it stops with RSZ-0074 (a route that reaches
# one pin of twelve). repair_timing switches to the routes on its own.
est::set_parasitics_src placement

# repair_design takes no slew limit from an output port and leaves a long
# wire to one as it is. Each output port within the slew margin of its limit
# is given a buffer of its own at the port, so that the wire ends on a cell.
if {$design_repair} {
  set port_buffer [setting FIX_PORT_BUFFER [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
  set core [$block getCoreArea]
  set ports {}
  foreach corner $::env(CORNERS) {
    foreach row [check_rows -max_slew $corner 0 100000] {
      lassign $row pin limit slew
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
      if {$slew > $limit * (1.0 - $slew_margin / 100.0)} {
        dict set ports $pin $bterm
      }
    }
  }
  dict for {pin bterm} $ports {
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
      -location [list $x $y] -buffer_name port_buffer
  }
  say "port buffers: [dict size $ports] ([dict keys $ports])"

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
}

if {$setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -sequence $setup_sequence \
    -repair_tns [setting TNS_END_PERCENT 100] -verbose
}

if {$hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# Hold endpoints left by the repair
# repair_timing -hold can leave a few endpoints (RSZ-0064). Each of those
# gets a delay cell in front of its data pin, up to three, each only while
# setup at the pin has 60 ps beyond its margin. The platform bars the HB
# cells, so they are freed for this step alone.
set delay_cell [setting FIX_HOLD_DELAY_CELL HB1xp67_ASAP7_75t_R]
set delay_lib_cell [get_lib_cells */$delay_cell]
proc hold_endpoints {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
        -group_path_count 1000 -endpoint_path_count 1] {
      dict set pins [get_full_name [$path_end pin]] 1
    }
  }
  return [dict keys $pins]
}
proc pin_slack {pin min_max} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -to [get_pins $pin]] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return [expr {$worst * 1e12}]
}
set delay_cells_added 0
if {$hold_repair} {
  unset_dont_use $delay_lib_cell
  foreach pin [hold_endpoints] {
    for {set round 0} {$round < 3 && [pin_slack $pin min] < 0} {incr round} {
      if {[pin_slack $pin max] < $setup_margin + 60} break
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
        -buffer_name hold_delay -net_name hold_delay_net
      incr delay_cells_added
    }
    say [format "hold endpoint %s: hold %.1f ps, setup %.1f ps" $pin \
      [pin_slack $pin min] [pin_slack $pin max]]
  }
  set_dont_use $delay_lib_cell
}
say "delay cells at hold endpoints: $delay_cells_added"

# ============================================================================
# Placement
# ============================================================================

# Only new and resized cells may move. Every other cell is locked for the
# legalizer and gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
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
utl::info FLW 980 "Placement violations [check_placement -verbose]."

# ============================================================================
# Changes
# ============================================================================

set added {}
set resized {}
set moved {}
set removed {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_insts $name]} {
    lappend added [list $name {*}$now]
    dict set changed_insts $name 1
    continue
  }
  lassign [dict get $before_insts $name] master x y orient
  if {$master ne [lindex $now 0]} {
    lappend resized [list $name $master [lindex $now 0]]
    dict set changed_insts $name 1
  }
  if {[lrange $now 1 end] ne [list $x $y $orient]} {
    lappend moved [list $name [expr {([lindex $now 1] - $x) / double($dbu)}] \
      [expr {([lindex $now 2] - $y) / double($dbu)}]]
    dict set changed_insts $name 1
  }
}
dict for {name value} $before_insts {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $value 0]]
    dict set changed_insts $name 1
  }
}

set changes [open $::env(REPORTS_DIR)/${stem}_changes.txt w]
foreach row $added {
  lassign $row name master x y orient
  puts $changes [format "added    %-40s %-24s %9.3f %9.3f %s" $name $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}
foreach row $resized {
  puts $changes [format "resized  %-40s %-24s -> %s" {*}$row]
}
foreach row $moved {
  puts $changes [format "moved    %-40s %+9.3f %+9.3f" {*}$row]
}
foreach row $removed {
  puts $changes [format "removed  %-40s %s" {*}$row]
}
close $changes

set share [expr {100.0 * [dict size $changed_insts] / [dict size $before_insts]}]
say [format "instances %d: %d added, %d resized, %d moved, %d removed, %d changed (%.2f%%)" \
  [dict size $before_insts] [llength $added] [llength $resized] [llength $moved] \
  [llength $removed] [dict size $changed_insts] $share]

# ============================================================================
# Nets to reroute
# ============================================================================

# A net is rerouted when its pins changed, or when a cell on it moved or
# changed master and with it its pin shapes.
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend reroute $net
  }
}

set clock_changes {}
foreach net $reroute {
  if {[dict exists $clock_nets [$net getName]]} {
    lappend clock_changes [$net getName]
  }
}
say "nets to reroute: [llength $reroute], clock nets among them: [llength $clock_changes]"

if {[llength $clock_changes]} {
  utl::error FLW 981 "the repairs changed clock nets: [lrange $clock_changes 0 9]"
}
if {$share > $change_limit} {
  utl::error FLW 982 [format "%.2f%% of instances changed, over the limit of %s%%" $share $change_limit]
}

# ============================================================================
# Routing
# ============================================================================

# With FIX_REROUTE = all, every signal net but the clock nets loses its
# wires and is routed again from its guides. With the changed nets alone,
# the router stopped on the top after 22 minutes with DRT-1231 (an unchanged
# register's scan input without an access point). It reroutes the whole
# block from its guides in either case, so the full reroute costs no more.
set reroute_scope [setting FIX_REROUTE all]
if {$reroute_scope eq "all"} {
  set reroute {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $clock_nets [$net getName]]} {
      lappend reroute $net
    }
  }
}
say "nets without wires for the router ($reroute_scope): [llength $reroute]"

foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt

foreach net $held {
  $net setDoNotTouch 0
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1

detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again. Each round of diodes
# costs another detailed routing pass.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

if {![design_is_routed]} {
  utl::error FLW 983 "the design has unrouted nets"
}

# ============================================================================
# Fill and database
# ============================================================================

filler_placement $::env(FILL_CELLS)
utl::info FLW 984 "Placement violations [check_placement -verbose]."
global_connect

write_db $::env(RESULTS_DIR)/$output_db

# ============================================================================
# Timing after the repairs
# ============================================================================

# Extraction runs only now, because it drops the router's patches from the
# database in memory.
set output_spef $::env(RESULTS_DIR)/$stem.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $output_spef
}
summary after

close $report
