# ============================================================================
# gbdt_cluster_validate.sdc : functional constraints for the view check
# ============================================================================

# The functional constraints as they stand, with two changes so that the
# routed database and its Liberty view can be timed alike. Port delays count
# from the clock port, because a view has no register clock pin for
# -reference_pin to name. The clock ports get no driving cell, as in the
# views, since the chip's clock tree drives them. The wrappers use eval, as
# read_sdc does not accept {*} inside a procedure body.
rename ::set_input_delay  ::validate_set_input_delay
rename ::set_output_delay ::validate_set_output_delay
rename ::set_driving_cell ::validate_set_driving_cell

proc ::validate_plain_delay {arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index >= 0} {
    set arguments [lreplace $arguments $index $index+1]
  }
  return $arguments
}

proc ::set_input_delay {args} {
  eval [linsert [::validate_plain_delay $args] 0 ::validate_set_input_delay]
}

proc ::set_output_delay {args} {
  eval [linsert [::validate_plain_delay $args] 0 ::validate_set_output_delay]
}

proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [get_ports -quiet [lmap port [lindex $args end] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}
  }]]
  eval [linsert [lrange $args 0 end-1] 0 ::validate_set_driving_cell] [list $ports]
}

source [file join [file dirname [info script]] gbdt_cluster_func.sdc]

rename ::set_input_delay  {}
rename ::set_output_delay {}
rename ::set_driving_cell {}
rename ::validate_plain_delay {}
rename ::validate_set_input_delay  ::set_input_delay
rename ::validate_set_output_delay ::set_output_delay
rename ::validate_set_driving_cell ::set_driving_cell
