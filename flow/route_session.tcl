# detailed routing of a saved database in a session of its own (flow/route_session.tcl): reads
# ROUTE_DB, routes with the macro pin strips of the detailed routing stage, writes the router's
# report to ROUTE_DRC and the database to ROUTE_OUT, and prints one line
# "route session: markers M, wire length before B after A, vias before C after D"
source flow/common.tcl
source flow/reroute.tcl
read_db $::env(ROUTE_DB)
proc wiring {} {
  set length 0
  set vias 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
    incr length [$wire length]
    incr vias [$wire count]
  }
  return [list $length $vias]
}
lassign [wiring] length_before entries_before
set strips [macro_pin_strips]
detailed_route -droute_end_iter 30 -output_drc $::env(ROUTE_DRC) -verbose 1
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
lassign [wiring] length_after entries_after
write_db $::env(ROUTE_OUT)
puts "route session: markers [count_markers $::env(ROUTE_DRC)], wire length before $length_before after $length_after, wire entries before $entries_before after $entries_after"
