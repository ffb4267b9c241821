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

# port budgets as sign-off counts them
# The constraints count port delays from the register nearest the mean clock arrival. Sign-off
# loads one corner a session and takes the register nearest that corner's mean; this stage loads
# every corner, and takes the register nearest all their means at once. In run 49 sign-off's
# reference at SS was clocked 10.7 ps after the flow's (late arrivals; 8.7 ps midway between early
# and late, as the constraints measure), and rst_n into the divider's remainder[25] read +10.2 ps
# in the flow and -0.5 ps at sign-off, on the same data path delays. Each corner's offset moves every input path one way and
# every output path the other, so the engine's stage widens its setup margin by the offset at SS.
# Its setup repair only sizes cells. The hold margin stays: the stage's hold repair puts buffers at
# every endpoint under it, and the offset at FF (+12.1 ps in run 49, which loosens the inputs and
# tightens the outputs) would have buffered thousands of register-to-register endpoints that no
# port budget touches; the sign-off run judges hold at FF. The top's stage, which sources this
# file, reports its offsets only.
proc signoff_reference_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set chosen ""
  foreach key [array names ::clock_arrival::chosen "clk,*"] {
    set chosen $::clock_arrival::chosen($key)
  }
  if {$chosen eq "" || ![dict exists $pins $chosen]} {
    utl::error FLW 173 "port budgets: no reference register of clk in the constraints"
  }
  set offsets [dict create]
  dict for {corner mean} $means {
    set best ""
    set best_off 1e9
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set off [expr {abs([dict get $corners $corner] - $mean)}]
      if {$off >= $best_off} continue
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising clk]} continue
      set best $pin
      set best_off $off
    }
    dict set offsets $corner [expr {1e12 * ([dict get $pins $best $corner] - [dict get $pins $chosen $corner])}]
  }
  return $offsets
}
set reference_offsets [signoff_reference_offsets]
utl::info FLW 174 "port budgets: sign-off's reference register at [join [lmap {corner offset} $reference_offsets {format "%s %+.1f ps" $corner $offset}] {, }] from the constraints' reference in this session"
if {$level eq "egu_engine"} {
  set setup_margin [expr {$setup_margin + abs([dict get $reference_offsets ss])}]
  utl::info FLW 175 "port budgets: setup margin [format %.1f $setup_margin] ps, hold margin [format %.1f $hold_margin] ps"
}

# a route that ends with markers is saved and routed again in a session of its own
# (flow/route_session.tcl). The engine's routes in this stage stood at 60 to 216 markers from the
# fourth iteration on, with iterations of under a second, and neither marker rounds nor a full
# route of every signal net on the guides moved them (run 47). The same routed database, read in a
# new session, gave 0 violations in its first iteration, with the same wire length and vias. The
# stage keeps its own database when the session changed no wire, and goes on with its marker rounds
# otherwise (the session's database is left beside it for a look). The session comes ahead of the
# marker rounds: in run 48 the rounds took about an hour on each route and left 3542 markers, which
# a session of its own read as 0 on the same wiring.
proc route_session_check {route_report} {
  global build
  write_db $build/eco_route_session_in.odb
  set output [exec env ROUTE_DB=$build/eco_route_session_in.odb ROUTE_OUT=$build/eco_route_session_out.odb \
    ROUTE_DRC=$build/reports/eco_route_session_drc.rpt \
    openroad -no_init -exit -threads $::env(NUM_THREADS) flow/route_session.tcl 2>@ stderr]
  if {![regexp -line {^route session: markers (\d+), wire length before (\d+) after (\d+), wire entries before (\d+) after (\d+)$} \
          $output -> session_markers length_before length_after entries_before entries_after]} {
    utl::error FLW 171 "route session: no result line"
  }
  file delete $build/eco_route_session_in.odb
  set markers [count_markers $route_report]
  utl::info FLW 172 "$markers markers in the stage's route; a session of its own reads $session_markers, wire length $length_before to $length_after, wire entries $entries_before to $entries_after"
  if {$session_markers == 0 && $length_before == $length_after && $entries_before == $entries_after} {
    file delete $build/eco_route_session_out.odb
    file copy -force $build/reports/eco_route_session_drc.rpt $route_report
    return 1
  }
  return 0
}

# the stage's routing loop (flow/reroute.tcl) asks for the nets at its markers after each route;
# the first time a route of this stage ends with markers, the session reads the wiring first, and
# markers that it does not read end the loop
rename marker_nets marker_nets_in_stage
set ::session_checks 0
set ::session_stage_markers 0
proc marker_nets {path} {
  set stuck [marker_nets_in_stage $path]
  if {![llength $stuck] || $::session_checks > 0} {
    return $stuck
  }
  incr ::session_checks
  set ::session_stage_markers [count_markers $path]
  if {[route_session_check $path]} {
    return {}
  }
  return $stuck
}

rename route_again route_again_in_stage
proc route_again {names route_report congestion_report} {
  set ::session_checks 0
  set ::session_stage_markers 0
  set routing [route_again_in_stage $names $route_report $congestion_report]
  set stage_markers $::session_stage_markers
  if {[dict get $routing markers] > 0} {
    # the marker rounds' own route, read once more in a session of its own
    set stage_markers [dict get $routing markers]
    if {[route_session_check $route_report]} {
      dict set routing markers 0
    }
  }
  dict set routing stage_markers $stage_markers
  return $routing
}
