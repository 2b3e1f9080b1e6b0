# ============================================================================
# route_retry.tcl : detailed routing that survives a lost access point
# ============================================================================

# An incremental detailed route can stop on a pin of an untouched net that
# has lost its access point beside the new wires (DRT-1231). That net loses
# its wires as well, keeping its guides, and the router runs again.
if {[info commands ::detailed_route_once] eq ""} {
  rename ::detailed_route ::detailed_route_once
}

proc ::detailed_route {args} {
  set limit 4
  if {[info exists ::env(ROUTE_RETRIES)] && $::env(ROUTE_RETRIES) ne ""} {
    set limit $::env(ROUTE_RETRIES)
  }
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {::detailed_route_once {*}$args} message options]} {
      return
    }
    if {$attempt >= $limit || ![regexp {Pin (\S+)/(\S+) does not have} $message -> inst_name term_name]} {
      return -options $options $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      return -options $options $message
    }
    set net [[$inst findITerm $term_name] getNet]
    utl::warn FLW 995 "detailed routing stopped at $inst_name/$term_name ([$net getName]),\
      which loses its wires before routing runs again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
