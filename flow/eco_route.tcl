source flow/common.tcl
source flow/reroute.tcl
set ::clock_tree_built 1

# cells inserted and sized on the routed database, then the nets they touch routed again. The
# resizer and the explicit edits all run before the global router's incremental window opens
# and with the parasitics of the placement as the source for what they change: on this database
# the resizer's swaps went through the global router's callbacks and stopped a run (signal 11 in
# grt::GlobalRouter::addDirtyNet, flow/eco.tcl), and a buffer-and-reroute trial that let the
# router take every net anew (run 25) was stopped.
extract_spef $build/14_eco.odb $build/eco_route.spef
load_stage 14_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the extracted parasitics on every net, then the placement's estimate for each net that an edit
# makes or changes: estimate first, so that the estimate is the resizer's source, then the SPEF
# over it, each corner on its own
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/eco_route.spef
}

# margins against sign-off's own extraction and 5% OCV: 10% below the kit's 320 ps slew limit,
# 5 ps of setup at SS and of hold at SS and FF
set slew_limit 320.0
set slew_target 288.0
set setup_margin 5.0
set hold_margin 5.0
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]

# the database net of a pin or port that a report names: the database keeps the brackets of
# net names escaped, so a net is found from its pin, never by its name
proc named_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    utl::error FLW 142 "slew report names $name, neither a pin nor a port"
  }
  return [[sta::sta_to_db_port $port] getNet]
}

# pins over a slew limit at the worst corner as {pin slew}, worst first, clock nets aside as in
# the repair; the limit is set on the design, which also covers the partitions' pins at the top,
# whose views carry none. Every corner counts: the top's run 41 had 8 test enables over the limit
# at FF alone.
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_max_transition $::slew_limit [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
      set net [named_net $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      lappend pins [list $name $slew]
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
      utl::error FLW 140 "slew report: unparsed line: $line"
    }
  }
  return [lsort -real -decreasing -index 1 $pins]
}

# setup at SS and hold at SS and FF in mode func; slew at every corner with the case on scan_en
# lifted, as sign-off's electrical check sees the test enables
proc figures {} {
  global ss ff slew_limit
  set pins [slew_pins $slew_limit]
  set_case_analysis 0 [get_ports scan_en]
  set result [dict create \
    setup [expr {1e12 * [sta::worst_slack_scene $ss max]}] \
    setup_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $ss max]}] \
    hold_ss [expr {1e12 * [sta::worst_slack_scene $ss min]}] \
    hold_ff [expr {1e12 * [sta::worst_slack_scene $ff min]}] \
    hold_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $ff min]}] \
    slew_pins [llength $pins] \
    slew_worst [expr {[llength $pins] ? [lindex $pins 0 1] : 0.0}]]
  unset_case_analysis [get_ports scan_en]
  return $result
}
proc figures_line {values} {
  return [format "setup %.1f ps (TNS %.2f ns) at SS, hold %.1f ps at SS and %.1f ps (TNS %.2f ns) at FF, %d pins of signal nets over the slew limit (worst %.1f ps)" \
    {*}[lmap key {setup setup_total hold_ss hold_ff hold_total slew_pins slew_worst} {dict get $values $key}]]
}

unset_case_analysis [get_ports scan_en]
set before [figures]
utl::info FLW 141 "before: [figures_line $before]"

# what the edits are measured against
set pins_before [pin_snapshot]
set masters_before [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

source flow/clock_moves.tcl
set leaves_moved [leaves_nearer_parents]

# the estimator refuses nets changed behind its back (EST-0104), so the estimate and the
# extracted parasitics are read again over the moved leaves' nets
if {$leaves_moved} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/eco_route.spef
  }
}

# the level's own clock edits, where it has them
if {[file exists flow/${level}_eco_route.tcl]} {
  source flow/${level}_eco_route.tcl
}

# slew: each net with a pin over the target, clock nets aside, gets its loads split into groups
# of at most group_size by halving the longer side of their bounding box, each group behind a
# buffer at its centre. A net of fewer loads, whose wire is what is slow, gets one buffer for all
# of them, halfway between the driver and the loads where they lie beyond reach, and its driver
# one size up where the family has one.
set group_size 12
set reach [expr {30.0 * $dbu}]
proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 $half-1] $size] [load_groups [lrange $sorted $half end] $size]]
}
proc buffer_for {count} {
  if {$count <= 4} {
    return BUFx2_ASAP7_75t_L
  } elseif {$count <= 8} {
    return BUFx4f_ASAP7_75t_L
  }
  return BUFx6f_ASAP7_75t_L
}
# the next larger cell of the same function and threshold voltage, by area, among the cells
# that mapping may use
proc larger_cell {master} {
  global dont_use_cells
  if {![regexp {^(.+?)(xp\d+|x\d+(p\d+)?f?)_ASAP7_75t_(L|R|SL)$} $master -> stem size fraction vt]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${stem}(xp\\d+|x\\d+(p\\d+)?f?)_ASAP7_75t_${vt}\$" $name]} continue
    if {[lsearch -exact [lmap pattern $dont_use_cells {string match $pattern $name}] 1] >= 0} continue
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

set slew_nets [dict create]
foreach entry [slew_pins $slew_target] {
  set net [named_net [lindex $entry 0]]
  if {$net ne "NULL"} {
    dict set slew_nets [$net getName] $net
  }
}
set slew_buffers 0
set slew_sizes 0
set slew_skipped 0
set buffer_count 0
dict for {name net} $slew_nets {
  set driver [$net getFirstOutput]
  set loads {}
  set clocked 0
  set macro_load 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
    }
    lappend loads [list $iterm {*}[iterm_centre $iterm]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_load 1
    }
  }
  # a tie cell's net holds a constant, and a buffer on it only brings its slow edge to a pin that
  # sign-off times (the top's spare inputs in run 42)
  if {$driver eq "NULL" || $clocked || ![llength $loads]
      || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr slew_skipped
    continue
  }
  lassign [iterm_centre $driver] driver_x driver_y
  foreach group [load_groups $loads $group_size] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # a buffer beside a macro's pins was legalised at the end of the pin band, and its route to
    # the pins stayed at markers round the macro's corners (run 42's engine), so a net with a
    # macro load is buffered halfway from its driver as well
    if {[llength $loads] <= $group_size && ($macro_load || abs($x - $driver_x) + abs($y - $driver_y) > $reach)} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set load_pins {}
    foreach load $group {
      set iterm [lindex $load 0]
      lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    incr buffer_count
    insert_buffer -buffer_cell [buffer_for [llength $group]] -load_pins $load_pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_route_slew$buffer_count -net_name eco_route_slew_net$buffer_count
    incr slew_buffers
  }
  if {[llength $loads] <= $group_size} {
    set inst [$driver getInst]
    set larger [larger_cell [[$inst getMaster] getName]]
    if {$larger ne "" && ![string match ICG* $larger]} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
      incr slew_sizes
    }
  }
}
utl::info FLW 143 "slew: [dict size $slew_nets] nets over $slew_target ps, $slew_buffers buffers, $slew_sizes drivers one size up, $slew_skipped nets left (clock pins, tie cells or no driver)"

# setup at SS: sizes, threshold voltages and buffers on the failing paths. Buffer removal would
# take the hold buffers away again.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal \
  -max_utilization 80

# hold at SS and FF, keeping the setup margin; what the repair leaves (RSZ-0064) gets one
# buffer at the endpoint where setup allows it, at most 200 endpoints a pass and three passes
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 80} message]} {
  utl::warn FLW 144 "hold repair stopped: $message"
}
set hold_buffers 0
proc hold_endpoint_buffers {margin} {
  global hold_buffers setup_margin
  for {set pass 1} {$pass <= 3} {incr pass} {
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input"} continue
      dict set endpoints [get_full_name $pin] $pin
    }
    set count 0
    dict for {name pin} $endpoints {
      if {$count >= 200 || [get_property $pin slack_max] < $setup_margin + 20.0} continue
      incr hold_buffers
      incr count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_route_hold$hold_buffers -net_name eco_route_hold_net$hold_buffers
    }
    utl::info FLW 145 "hold pass $pass: [dict size $endpoints] endpoints under the margin, $count buffers"
    if {$count == 0} break
  }
}
hold_endpoint_buffers $hold_margin
unset_case_analysis [get_ports scan_en]

# legalisation of the new and resized cells alone: every other cell is LOCKED meanwhile
# The new cells take the placement's padding of one site on each side (flow/detail_place.tcl)
# and stay out of a band 4 um wide beside each macro edge with signal pins, whose pins the router
# reaches on M4 from outside. Legalised with no padding and no band in run 41, the engine's new
# cells filled the one-site gaps between its cells, its slew buffers lay 1.2 um from its parking
# SRAMs' pins, and its route stayed at 149 markers around them.
set pin_band 4.0
proc legalise_changes {masters_before} {
  global pin_band
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]
        && [vt_family [dict get $masters_before $name]] ne [vt_family [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  set bands [macro_pin_bands $pin_band]
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach band $bands {
    odb::dbBlockage_destroy $band
  }
  set_placement_padding -global -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalise_changes $masters_before

# routing of the nets whose pins changed or whose cells moved or changed footprint
set nets [changed_nets $pins_before $masters_before $locations 1]
set route_report $build/reports/eco_route_drc.rpt
set routing [route_again $nets $route_report $build/reports/eco_route_congestion.rpt]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
save_stage 15_eco_route

# the figures after the change, extracted again from the saved database
extract_spef $build/15_eco_route.odb $build/eco_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_route.spef
}
set after [figures]
utl::info FLW 146 "after: [figures_line $after]"

# setup and hold that the routed wires leave under zero are repaired on the extraction, and the
# nets of the changed cells are routed again, at most twice. Repaired on the estimate alone, the
# top's moved leaves clocked three scan links' launching flops earlier once routed (-21.2 ps at
# FF, run 42), and the bank's repair before routing met setup on its estimate (+5.4 ps) where the
# route left -5.9 ps on the stage's extraction and -1.5 ps at sign-off (in_valid[4] into a clock
# gate copy's enable, run 43). Setup is repaired first by sizes alone, so that no buffer lands in
# the routed wiring for it; hold then gets endpoint buffers where setup allows them. A level's own
# file may define routed_clock_edits, which with 0 returns the number of registers it would edit on
# the routed extraction and with 1 edits them, returning the number of cells it added.
proc level_routed_edits {apply} {
  if {[info procs routed_clock_edits] eq ""} {
    return 0
  }
  return [routed_clock_edits $apply]
}
set routed_hold_buffers 0
set routed_resized 0
set routed_clock_cells 0
set routed_rounds 0
while {$routed_rounds < 2 && [dict get $routing markers] == 0
       && (min([dict get $after setup], [dict get $after hold_ss], [dict get $after hold_ff]) < 0.0
           || [level_routed_edits 0] > 0)} {
  incr routed_rounds
  set pins_routed [pin_snapshot]
  set masters_routed [dict create]
  set locations_routed [dict create]
  foreach inst [$block getInsts] {
    dict set masters_routed [$inst getName] [[$inst getMaster] getName]
    dict set locations_routed [$inst getName] [$inst getLocation]
  }
  set first_round $hold_buffers
  # the level's clock edits first, so that the repairs below see their clocks
  set round_clock [level_routed_edits 1]
  incr routed_clock_cells $round_clock
  if {$round_clock} {
    set after [figures]
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[dict get $after setup] < 0.0} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal \
      -skip_buffering -max_utilization 80
  }
  if {min([dict get $after hold_ss], [dict get $after hold_ff]) < 0.0} {
    hold_endpoint_buffers $hold_margin
  }
  unset_case_analysis [get_ports scan_en]
  set round_buffers [expr {$hold_buffers - $first_round}]
  incr routed_hold_buffers $round_buffers
  set round_resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_routed $name] && [dict get $masters_routed $name] ne [[$inst getMaster] getName]} {
      incr round_resized
    }
  }
  incr routed_resized $round_resized
  utl::info FLW 160 "routed round $routed_rounds: $round_resized cells resized for setup, $round_buffers hold buffers, $round_clock cells of the level's clock edits"
  if {$round_buffers + $round_resized + $round_clock == 0} break
  legalise_changes $masters_routed
  set late_nets [changed_nets $pins_routed $masters_routed $locations_routed 1]
  set late_routing [route_again $late_nets $route_report $build/reports/eco_route_congestion.rpt]
  dict set routing markers [dict get $late_routing markers]
  dict incr routing rounds [dict get $late_routing rounds]
  dict incr routing marked [dict get $late_routing marked]
  set nets [lsort -unique [concat $nets $late_nets]]
  global_connect
  save_stage 15_eco_route
  extract_spef $build/15_eco_route.odb $build/eco_route.spef
  foreach corner $corners {
    read_spef -corner $corner $build/eco_route.spef
  }
  set after [figures]
  utl::info FLW 146 "after routed round $routed_rounds: [figures_line $after]"
}
file delete $build/eco_route.spef

# cells added, resized and moved by the stage, both rounds
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set banded [llength [in_pin_bands $added $pin_band]]
if {$banded} {
  utl::warn FLW 148 "$banded new cells lie in the ${pin_band} um band beside a macro's pins"
}
set moved 0
dict for {name location} $locations {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    incr moved
  }
}

set added_masters [dict create]
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
set report [open $build/reports/eco_route.txt w]
puts $report [format "%-34s %8d" "nets over $slew_target ps slew" [dict size $slew_nets]]
puts $report [format "%-34s %8d" "clock leaves moved to a nearer parent" $leaves_moved]
puts $report [format "%-34s %8d" "slew buffers" $slew_buffers]
puts $report [format "%-34s %8d" "slew drivers one size up" $slew_sizes]
puts $report [format "%-34s %8d" "hold buffers at endpoints" $hold_buffers]
puts $report [format "%-34s %8d" "of them after routing" $routed_hold_buffers]
puts $report [format "%-34s %8d" "cells resized after routing" $routed_resized]
puts $report [format "%-34s %8d" "clock cells added after routing" $routed_clock_cells]
puts $report [format "%-34s %8d" "routed rounds" $routed_rounds]
puts $report [format "%-34s %8d" "cells added" [llength $added]]
puts $report [format "%-34s %8d" "cells resized" [llength $resized]]
puts $report [format "%-34s %8d" "cells moved" $moved]
puts $report [format "%-34s %8d" "new cells in macro pin bands" $banded]
puts $report [format "%-34s %8d" "nets rerouted" [llength $nets]]
puts $report [format "%-34s %8d" "nets with wires removed" [dict get $routing destroyed]]
puts $report [format "%-34s %8d" "new nets made again for the router" [dict get $routing remade]]
puts $report [format "%-34s %8d" "nets added after DRT-1231" [dict get $routing added]]
puts $report [format "%-34s %8d" "nets of markers routed again" [dict get $routing marked]]
puts $report [format "%-34s %8d" "rounds on markers" [dict get $routing rounds]]
puts $report [format "%-34s %8d%s" "router markers" [dict get $routing markers] \
  [expr {[dict get $routing full_route] ? " (every net routed again)" : ""}]]
puts $report "before: [figures_line $before]"
puts $report "after:  [figures_line $after]"
puts $report "margins: slew $slew_target ps, setup $setup_margin ps, hold $hold_margin ps"
puts $report "\ncells added by master"
dict for {master count} $added_masters {
  puts $report [format "  %-28s %4d" $master $count]
}

# a route left with markers is withdrawn, and the swaps' database goes on to the finish stage
# unchanged, so the level keeps the misses that the stage found. The engine's route ended at 149
# markers around its new slew buffers in run 41, the same count after a full route and after
# three incremental ones.
if {[dict get $routing markers] > 0} {
  puts $report "\nwithdrawn: [dict get $routing markers] routing markers left (see $route_report);\
    15_eco_route is the 14_eco database unchanged"
  close $report
  file copy -force $build/14_eco.odb $build/15_eco_route.odb
  utl::warn FLW 147 "[dict get $routing markers] routing markers left; the stage's changes are withdrawn"
} else {
  close $report
}
