# ============================================================================
# clock_tree_procs.tcl : clock tree walks, arrivals and taps
# ============================================================================

# Hooks are sourced inside a procedure, so shared names are global.
set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc clock_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Nets below a net through buffers and inverters, and the clock pins on them
proc walk_tree {net} {
  set nets {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      } elseif {[$iterm isClocked]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms { set total [expr {$total + [late_arrival $iterm]}] }
  return [expr {$total / max(1, [llength $iterms])}]
}

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set dx [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]
  set dy [expr {abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  return [expr {($dx + $dy) / double($::dbu)}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Register-tree net for a pin that should see the clock at target ps: the
# closest arrival, and of those within 5 ps of it the nearest driver. A net
# already at the design's fanout limit takes no further tap, since sign-off
# counts a tap as one more load on that leaf.
proc best_tap {iterm target} {
  set ranked {}
  foreach net $::tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[load_count $net] >= $::tap_fanout_limit} continue
    set error [expr {abs([late_arrival $driver] - $target)}]
    lappend ranked [list $error [distance $iterm [$driver getInst]] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set bound [expr {[lindex $ranked 0 0] + 5.0}]
  set close [lmap entry $ranked {expr {[lindex $entry 0] <= $bound ? $entry : [continue]}}]
  return [lindex [lsort -real -index 1 $close] 0 2]
}

# Parasitics of the tree's wires: placement estimates while the tree is
# built, the routing guides once it is balanced again after global routing
if {![info exists ::clock_parasitics]} {
  set ::clock_parasitics placement
}

proc estimate_clock_parasitics {} {
  estimate_parasitics -$::clock_parasitics
}

