# tree nodes whose leaves all moved to nearer parents
source flow/clock_idle.tcl
set idle_buffers [remove_idle_clock_buffers]
utl::info FLW 159 "$idle_buffers clock buffers left without loads removed"
if {$idle_buffers} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/eco_route.spef
  }
}

# a route that ends with markers is saved and routed again in a session of its own
# (flow/route_session.tcl). The engine's routes in this stage stood at 60 to 216 markers from the
# fourth iteration on, with iterations of under a second, and neither marker rounds nor a full
# route of every signal net on the guides moved them (run 47). The same routed database, read in a
# new session, gave 0 violations in its first iteration, with the same wire length and vias. The
# stage keeps its own database when the session changed no wire, and withdraws its change otherwise
# (the session's database is left beside it for a look).
rename route_again route_again_in_stage
proc route_again {names route_report congestion_report} {
  global build
  set routing [route_again_in_stage $names $route_report $congestion_report]
  if {[dict get $routing markers] == 0} {
    return $routing
  }
  set markers [dict get $routing markers]
  write_db $build/eco_route_session_in.odb
  set output [exec env ROUTE_DB=$build/eco_route_session_in.odb ROUTE_OUT=$build/eco_route_session_out.odb \
    ROUTE_DRC=$build/reports/eco_route_session_drc.rpt \
    openroad -no_init -exit -threads $::env(NUM_THREADS) flow/route_session.tcl 2>@ stderr]
  if {![regexp -line {^route session: markers (\d+), wire length before (\d+) after (\d+), wire entries before (\d+) after (\d+)$} \
          $output -> session_markers length_before length_after entries_before entries_after]} {
    utl::error FLW 171 "route session: no result line"
  }
  file delete $build/eco_route_session_in.odb
  utl::info FLW 172 "$markers markers in the stage's route; a session of its own reads $session_markers, wire length $length_before to $length_after, wire entries $entries_before to $entries_after"
  if {$session_markers == 0 && $length_before == $length_after && $entries_before == $entries_after} {
    file delete $build/eco_route_session_out.odb
    file copy -force $build/reports/eco_route_session_drc.rpt $route_report
    dict set routing markers 0
  }
  dict set routing stage_markers $markers
  return $routing
}
