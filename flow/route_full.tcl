# routes of a level's ECO stage that end with markers: every signal net loses its wires and the
# detailed router routes them all again on the guides, with no marker rounds before. Sourced by
# a level's own eco_route file after flow/reroute.tcl, whose route_again it wraps.
#
# The incremental routes of run 46's engine stood at 216, 184, 97 and 60 markers (hold repairs of
# 476, 471, 129 and 74 buffers), and run 45's top at 930 in its north strip: from the third
# iteration on the router no longer worked on them (iterations of under a second), and a marker
# round, which routes the nets that the markers name again, left the same markers at the same
# places. The full detailed routes of the same guides had ended with none.

# no marker rounds: route_again takes its first route's markers as they are
rename marker_nets marker_nets_all
proc marker_nets {path} {
  return {}
}

rename route_again route_again_incremental
proc route_again {names route_report congestion_report} {
  set routing [route_again_incremental $names $route_report $congestion_report]
  if {[dict get $routing markers] == 0 || [dict get $routing full_route]} {
    return $routing
  }
  utl::warn FLW 171 "[dict get $routing markers] routing markers left after the incremental route; every signal net is routed again"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  set strips [macro_pin_strips]
  if {[catch {detailed_route -droute_end_iter 30 -output_drc $route_report -verbose 1} message]} {
    utl::error FLW 172 "detailed routing of every signal net stopped: $message"
  }
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
  dict set routing full_route 1
  dict set routing markers [count_markers $route_report]
  return $routing
}
