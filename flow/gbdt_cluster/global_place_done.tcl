# ============================================================================
# global_place_done.tcl : top scan stitching and scan-out port buffers
# ============================================================================

source $::env(PROJECT_DIR)/scripts/scan/stitch_scan_chains.tcl

# Scan-out port buffers
# A scan-out port that a tie cell drove got no buffer from buffer_ports, and
# stitching then joins it straight to the chain's last flop (scan_out[35]
# failed the port-buffer check). Such a port gets a buffer at the port's
# pin, which the later placement steps legalize. The port keeps its net, so
# that no inner net carries the port's name into the Verilog netlist.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [is_buffer $driver]} {
    continue
  }
  set index [regsub -all {[^0-9]} [$port getName] ""]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set inner_net [odb::dbNet_create $block scan_out_feed_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  set box [lindex [$port getBPins] 0]
  $buffer setLocation [[lindex [$box getBoxes] 0] xMin] [[lindex [$box getBoxes] 0] yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 990 "buffer added at [$port getName]"
}

# Scan-out repeaters
# Chains 0 to 31 leave the partitions at their spine-edge pins and run to
# the scan-out ports at the south end of the channel, 200 to 310 um. On the
# routed top, without repeaters, the wires gave slew = k L^2 with k about
# 0.011 ps/um2 at SS from sign-off's extraction (419 ps over 193 um). A
# repeater every 75 um keeps each wire near 60 ps, well inside the 200 ps
# limit with its 20% margin, whatever detour the router takes. They are
# placed along the path that the router must take, across the spine to the
# channel and down the channel, and legalized by the later placement steps.
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set repeater_spacing 75.0
set dbu [$block getDbUnitsPerMicron]
set channel_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set repeaters 0
set taken_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gbdt_partition"} continue
  foreach iterm [$inst getITerms] {
    if {![string match {scan_out*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]

    # Path corners: pin, channel at the pin's edge, channel at the south edge
    set across [expr {abs($channel_x - $pin_x)}]
    set length [expr {$across + $pin_y}]

    # Buffers that timing-driven placement put on the wire, up to the port's
    # own buffer, are taken out, since the repeaters replace them.
    set tail $net
    set removed {}
    while {![llength [$tail getBTerms]]} {
      set loads [lmap load [$tail getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1} break
      set buffer [[lindex $loads 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]] || [string match output* [$buffer getName]]} break
      lappend removed $buffer
      set tail [[$buffer findITerm Y] getNet]
    }
    foreach buffer $removed {
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      if {$input ne $net} { odb::dbNet_destroy $input }
    }
    incr taken_out [llength $removed]

    # The chain runs from the pin's own net to the tail net
    set head $net
    for {set distance $repeater_spacing} {$distance < $length - $repeater_spacing / 2} \
        {set distance [expr {$distance + $repeater_spacing}]} {
      if {$distance < $across} {
        set x [expr {$pin_x + ($channel_x > $pin_x ? $distance : -$distance)}]
        set y $pin_y
      } else {
        set x $channel_x
        set y [expr {$pin_y - ($distance - $across)}]
      }
      set name scan_out_repeater_$repeaters
      set buffer [odb::dbInst_create $block $repeater_master $name]
      set last [expr {$distance + 1.5 * $repeater_spacing >= $length}]
      set next [expr {$last ? $tail : [odb::dbNet_create $block ${name}_net]}]
      [$buffer findITerm A] connect $head
      [$buffer findITerm Y] connect $next
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set head $next
      incr repeaters
    }
    if {$head ne $tail} {
      $iterm disconnect
      $iterm connect $tail
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 992 "$repeaters scan-out repeaters placed every $repeater_spacing um, $taken_out placement buffers taken out"

# Buffers from timing-driven placement come without supply connections
global_connect
