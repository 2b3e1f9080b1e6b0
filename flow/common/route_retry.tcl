# ============================================================================
# route_retry.tcl : detailed routing that survives a lost access point
# ============================================================================

# An incremental detailed route can stop on a pin of an untouched net that
# has lost its access point beside the new wires (DRT-1231). That net loses
# its wires as well, keeping its guides, and the router runs again. The
# error's Tcl message is its code alone, so the pin is read from the
# logger's output, which is copied into a string while the router runs.
# ::route_retry_nets lists the nets whose wires were destroyed, so that a
# caller can judge the router's violations on them too.
if {[info commands ::detailed_route_once] eq ""} {
  rename ::detailed_route ::detailed_route_once
}
set ::route_retry_nets {}

proc ::detailed_route {args} {
  set limit 4
  if {[info exists ::env(ROUTE_RETRIES)] && $::env(ROUTE_RETRIES) ne ""} {
    set limit $::env(ROUTE_RETRIES)
  }
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {::detailed_route_once {*}$args} message options]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= $limit || $message ne "DRT-1231" ||
        ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> inst_name term_name]} {
      return -options $options $message
    }
    # The message escapes the brackets of a flattened name.
    set inst [$block findInst [string map {\\ ""} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" ||
        [[$inst findITerm $term_name] getNet] eq "NULL"} {
      utl::warn FLW 997 "detailed routing stopped at $inst_name/$term_name, which is not in the database"
      return -options $options $message
    }
    set net [[$inst findITerm $term_name] getNet]
    utl::warn FLW 995 "detailed routing stopped at $inst_name/$term_name ([$net getName]),\
      which loses its wires before routing runs again"
    lappend ::route_retry_nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
