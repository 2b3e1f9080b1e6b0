# ============================================================================
# balance_trunk.tcl : trunk delay trimmed again on the routing guides
# ============================================================================

# Sourced by balance_after_global_route.tcl, whose gates and registers it
# uses. The trunk chain is trimmed again so that the registers' mean meets the
# partitions' registers at the slow corner, one BUFx4f stage at a time.
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *gbdt_partition_*.lib]
set file [open $view]
set text [read $file]
close $file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"} \
    $text -> insertion]} {
  utl::error FLW 962 "no max_clock_tree_path arc in $view"
}

proc trunk_gap {insertion} {
  estimate_parasitics -global_routing
  set registers [mean_arrival $::registers_all]
  set total 0.0
  foreach iterm [[[ord::get_db_block] findNet clk_partition] getITerms] {
    if {![$iterm isInputSignal]} continue
    set total [expr {$total + [late_arrival $iterm]}]
    incr count
  }
  return [list $registers [expr {$total / $count + $insertion}]]
}

proc trunk_head {} {
  set driver [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$driver getITerms] {
    if {[string match clkbuf_trunk_* [[$iterm getInst] getName]]} { return [$iterm getInst] }
  }
  utl::error FLW 963 "no trunk stage on the clock port"
}

set ::registers_all [concat $registers [lmap gate $gates {
  lindex [walk_tree [[output_iterm [$gate getInst]] getNet]] 1
}]]
set ::registers_all [concat {*}$::registers_all]
set port_net [[$block findBTerm clk] getNet]
lassign [trunk_gap $insertion] register_mean partition_mean
set step 14.0
for {set round 0} {$round < 6} {incr round} {
  utl::info FLW 964 [format "trunk round %d, registers %.1f ps, partitions %.1f ps on the guides" \
    $round $register_mean $partition_mean]
  set head [trunk_head]
  if {$register_mean < $partition_mean - $step / 2} {
    set stage [expr {[regsub {^clkbuf_trunk_} [$head getName] {}] + 1}]
    set net [odb::dbNet_create $block clk_trunk_$stage]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clkbuf_trunk_$stage]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
  } elseif {$register_mean > $partition_mean + $step / 2 && [$head getName] ne "clkbuf_trunk_0"} {
    set net [[$head findITerm Y] getNet]
    set next [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $next disconnect
    $next connect $port_net
    odb::dbInst_destroy $head
    odb::dbNet_destroy $net
  } else {
    break
  }
  set before $register_mean
  lassign [trunk_gap $insertion] register_mean partition_mean
  set step [expr {max(7.0, abs($register_mean - $before))}]
}
