# tie cells near their loads
# One tie cell drives the spare inputs of the whole bank, and its net reached 1336 ps of slew at SS
# on 64 pins. A buffer on a constant net only passes on the slow edge, so the loads are gathered
# by 20 um squares, at most 12 a group, each group with a tie cell of its own at its centre.
set tie_cells 0
set tie_nets [dict create]
foreach entry [slew_pins $slew_target] {
  set net [named_net [lindex $entry 0]]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    dict set tie_nets [$net getName] $net
  }
}
dict for {name net} $tie_nets {
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[iterm_centre $iterm]]
    }
  }
  set squares [dict create]
  foreach load [lsort -real -index 1 $loads] {
    dict lappend squares [expr {int([lindex $load 1] / (20.0 * $dbu))}],[expr {int([lindex $load 2] / (20.0 * $dbu))}] $load
  }
  set groups {}
  dict for {square members} $squares {
    for {set first 0} {$first < [llength $members]} {incr first 12} {
      lappend groups [lrange $members $first [expr {$first + 11}]]
    }
  }
  # the group nearest the tie cell keeps it
  lassign [iterm_centre $driver] driver_x driver_y
  set kept 0
  set kept_distance 1e18
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set distance [tcl::mathop::+ {*}[lmap load $group {
      expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}
    }]]
    if {$distance < $kept_distance} {
      set kept $index
      set kept_distance $distance
    }
  }
  foreach group [lreplace $groups $kept $kept] {
    incr tie_cells
    set inst [odb::dbInst_create $block $master eco_route_tie$tie_cells]
    set tie_net [odb::dbNet_create $block eco_route_tie_net$tie_cells]
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    [$inst findITerm [[$driver getMTerm] getName]] connect $tie_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
  utl::info FLW 157 "tie net $name: [llength $loads] loads in [llength $groups] groups"
}
utl::info FLW 158 "tie cells: [dict size $tie_nets] nets over the slew target, $tie_cells tie cells added"

if {$tie_cells} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/eco_route.spef
  }
}
