# ============================================================================
# order_chains_by_leaf.tcl : scan chains relinked along clock leaves
# ============================================================================

# Each chain keeps its flops, its scan_in and its scan_out. Its flops are
# relinked so that consecutive flops share a clock leaf net where they can,
# because a link between two leaves sees their skew as a hold loss. A chain
# keeps its length, and with it the parity of its inverting SDFH links.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc flop_location {inst} {
  lassign [[$inst findITerm SI] getAvgXY] found x y
  return [list $x $y]
}

# Back from a net through buffers to the scan flop that drives it. Returns
# the flop, or the input port's name at the head, and the buffers passed.
proc chain_source {net} {
  set passed {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $passed] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" $passed] }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst $passed]
    }
    if {![is_buffer $inst]} { return [list "" $passed] }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list "" $passed] }
  }
}

# ============================================================================
# Chains from their ports
# ============================================================================

# The tail is the pin that carries the last flop out: the scan_out port
# itself or the input of the port's own buffer. A chain that meets any
# other cell (a partition at the top, an inverter) is left as it is.
set chains {}
set link_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set tail $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} break
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  if {$net eq "NULL"} continue

  set flops {}
  set source [lindex [chain_source $net] 0]
  while {$source ne "" && ![string match {scan_in\[*} $source]} {
    set flops [linsert $flops 0 $source]
    lassign [chain_source [[$source findITerm SI] getNet]] source passed
    lappend link_buffers {*}$passed
  }
  if {$source ne "scan_in\[$chain\]" || ![llength $flops]} {
    utl::info FLW 931 "scan chain $chain not reordered here"
    continue
  }
  dict set chains $chain [list $flops $tail [[[lindex $flops 0] findITerm SI] getNet]]
}

# ============================================================================
# Order by leaf
# ============================================================================

# The chain is walked in its old order. At the first flop of a leaf not yet
# taken, all of the chain's flops on that leaf follow, each one nearest to
# the flop before it.
proc leaf_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set order {}
  set taken {}
  lassign [flop_location [lindex $flops 0]] x y
  foreach flop $flops {
    if {[dict exists $taken $flop]} continue
    set members [dict get $groups [[$flop findITerm CLK] getNet]]
    while {[llength $members]} {
      set best 0
      set best_distance inf
      set index 0
      foreach member $members {
        lassign [flop_location $member] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set next [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $next
      dict set taken $next 1
      lassign [flop_location $next] x y
    }
  }
  return $order
}

proc link_length {flops} {
  set total 0
  lassign [flop_location [lindex $flops 0]] x y
  foreach flop [lrange $flops 1 end] {
    lassign [flop_location $flop] next_x next_y
    set total [expr {$total + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $total
}

proc shared_links {flops} {
  set count 0
  foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[[$flop findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} { incr count }
  }
  return $count
}

# ============================================================================
# Relink
# ============================================================================

set relinked {}
dict for {chain entry} $chains {
  lassign $entry flops tail head
  set order [leaf_order $flops]

  set link $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $link

  dict set relinked $chain $order
  utl::info FLW 932 [format "scan chain %d: %d flops, shared leaf links %d to %d, link length %.0f to %.0f um" \
    $chain [llength $flops] [shared_links $flops] [shared_links $order] \
    [expr {[link_length $flops] / double($dbu)}] [expr {[link_length $order] / double($dbu)}]]
}

# Buffers that only carried an old link now drive nothing.
set link_buffers [lsort -unique $link_buffers]
set removed 1
while {$removed} {
  set removed 0
  foreach inst $link_buffers {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set link_buffers [lsearch -all -inline -not -exact $link_buffers $inst]
    set removed 1
  }
}

# The resizer refuses to edit nets until parasitics match the netlist again.
estimate_parasitics -placement

# ============================================================================
# Listing
# ============================================================================

# The listing from stitching is rewritten in the new order, and chains
# that stayed as they were keep their entries.
set listing_path $::env(REPORTS_DIR)/scan_chains.txt
if {[file exists $listing_path]} {
  set file [open $listing_path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set listing [open $listing_path w]
  set chain ""
  foreach line $lines {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      puts $listing $line
      if {[dict exists $relinked $chain]} {
        foreach flop [dict get $relinked $chain] { puts $listing "  [$flop getName]" }
      }
    } elseif {![dict exists $relinked $chain]} {
      puts $listing $line
    }
  }
  close $listing
}
