# Markers that detailed routing leaves against the power grid.
#
# The bank's run 25 stopped at 3 markers from its 28th iteration on, each an M3 spacing between a
# signal wire and the M3 pad of a power via stack (M2 rail to M5 strap), among the port queues'
# flops in the north-west corner. Each rail meets a strap every 5.4 um, so one stack less leaves
# the rail fed from both sides. This stage removes every supply via of the marker's supply net
# whose stack touches the marker and writes what it removed to reports/route_fix.txt. Markers
# left on signal nets get their neighbourhood routed again (below); the stage fails if any marker
# is left after that. With no markers it saves the database unchanged.
source flow/common.tcl
load_stage 12_detail_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/route_fix.txt w]

# markers of a router report: type, nets (as the database names them), box and layer
proc read_markers {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set stream [open $path]
  set type ""
  set sources {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
      set sources {}
      foreach source [regexp -all -inline {\S+} $text] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend sources $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $sources [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $layer]
    } elseif {$line ne ""} {
      utl::error FLW 70 "$path: unparsed line: $line"
    }
  }
  close $stream
  return $markers
}

# markers of the last iteration
set markers [read_markers $build/reports/route_drc.rpt]
puts $report "[llength $markers] markers after detailed routing"

proc touches {box x0 y0 x1 y1} {
  return [expr {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0}]
}

# removes the supply via stacks that the markers name; returns the markers on signal nets alone
proc remove_supply_stacks {markers} {
  global block dbu report removed
  set signal_markers {}
  foreach marker $markers {
    lassign $marker type sources x0 y0 x1 y1 layer
    set supply ""
    foreach name $sources {
      if {$name in {VDD VSS}} {
        set supply $name
      }
    }
    if {$supply eq ""} {
      puts $report "left: $type on $layer at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}], nets $sources"
      lappend signal_markers $marker
      continue
    }
    # the supply's vias that touch the marker, then every via of the same stack (same centre)
    set centres {}
    set vias {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        lappend vias $box
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        # a via with a pad on the marker's layer; the M1 to M2 arrays along the rails have none
        if {$layer in $layers && [touches $box $x0 $y0 $x1 $y1]} {
          lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {[llength $centres] == 0} {
      puts $report "left: $type on $layer at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}], no $supply via touches it"
      lappend signal_markers $marker
      continue
    }
    # the stack's vias, and the pads that the grid drew on the layers between them (a layer that is
    # the top of one removed via and the bottom of another), which would be left floating
    set bottoms {}
    set tops {}
    foreach box $vias {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[list $cx $cy] ni $centres} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      lappend bottoms [[$via getBottomLayer] getName]
      lappend tops [[$via getTopLayer] getName]
      puts $report [format "removed: %s via %s at %.3f %.3f (%s on %s, nets %s)" $supply [$via getName] \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $type $layer $sources]
      odb::dbSBox_destroy $box
      incr removed
    }
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set pad_layer [[$box getTechLayer] getName]
        if {$pad_layer ni $bottoms || $pad_layer ni $tops} continue
        foreach centre $centres {
          lassign $centre cx cy
          if {[$box xMin] <= $cx && [$box xMax] >= $cx && [$box yMin] <= $cy && [$box yMax] >= $cy} {
            puts $report [format "removed: %s pad on %s at %.3f %.3f" $supply $pad_layer \
              [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  return $signal_markers
}

set removed 0
set signal_markers [remove_supply_stacks $markers]
set left [llength $signal_markers]
puts $report "$removed supply shapes removed, $left markers left"
puts "route fix: $removed supply shapes removed, $left markers left"

# markers left on signal nets: the engine's run 36 ended with an M4 short between a net into an
# SRAM's data pin and that SRAM's VDD bar, where the net's guide ran up a gcell column astride
# the SRAM's edge; routing that net again alone drew the same via, since the router is
# deterministic. So the stage lays an obstruction over each such marker on its layer, takes the
# wires of the marker's signal nets and routes the block again, which keeps the other wires, for
# at most four rounds. If the router stops (it can lose an untouched pin's access point,
# DRT-1231), every signal net loses its wires, the guides staying, and the router starts once
# more. The obstructions then go, and any marker of the last routing fails the stage.
# obstructions over markers on signal nets; returns those nets
proc obstruct_markers {markers} {
  global block dbu report obstructions obstructed
  set marker_nets {}
  foreach marker $markers {
    lassign $marker type sources x0 y0 x1 y1 layer
    # the router reports one marker several times; an obstruction laid twice on one box is
    # itself reported against the wire that meets it, once for each copy (the bank's run 37)
    set names [lsearch -all -inline -not -regexp $sources {^(VDD|VSS)$}]
    if {![llength $names]} {
      utl::error FLW 72 "a routing marker names no signal net: $type on $layer at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]"
    }
    lappend marker_nets {*}$names
    if {[dict exists $obstructed [list $layer $x0 $y0 $x1 $y1]]} continue
    dict set obstructed [list $layer $x0 $y0 $x1 $y1] 1
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend obstructions [odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1]
    puts $report "obstruction on $layer at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"
    # inside a macro, the router moved the same via along the macro's edge (the engine, run 36):
    # the routing layer above is also closed along that edge, 0.4 um deep and 5 um to each side
    # of the marker, so that the wire that drops the via runs outside the macro
    set above [expr {[$tech_layer getUpperLayer] ne "NULL" ? [[$tech_layer getUpperLayer] getUpperLayer] : "NULL"}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || $above eq "NULL"} continue
      set box [$inst getBBox]
      if {![touches $box $x0 $y0 $x1 $y1]} continue
      set depth [expr {round(0.4 * $dbu)}]
      set reach [expr {round(5.0 * $dbu)}]
      set gaps [list [expr {$x0 - [$box xMin]}] [expr {[$box xMax] - $x1}] [expr {$y0 - [$box yMin]}] [expr {[$box yMax] - $y1}]]
      set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      set sx0 [expr {max([$box xMin], $x0 - $reach)}]
      set sx1 [expr {min([$box xMax], $x1 + $reach)}]
      set sy0 [expr {max([$box yMin], $y0 - $reach)}]
      set sy1 [expr {min([$box yMax], $y1 + $reach)}]
      switch $edge {
        0 { set sx1 [expr {[$box xMin] + $depth}] }
        1 { set sx0 [expr {[$box xMax] - $depth}] }
        2 { set sy1 [expr {[$box yMin] + $depth}] }
        3 { set sy0 [expr {[$box yMax] - $depth}] }
      }
      lappend obstructions [odb::dbObstruction_create $block $above $sx0 $sy0 $sx1 $sy1]
      puts $report "obstruction on [$above getName] along [$inst getName] at [expr {$sx0 / double($dbu)}] [expr {$sy0 / double($dbu)}] [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}]"
    }
  }
  return [lsort -unique $marker_nets]
}

# up to four rounds: obstructions over the markers, their nets' wires removed, the router again;
# in the engine's run 36 the marker moved along the SRAM's edge from round to round
set obstructions {}
set obstructed [dict create]
set round 0
while {[llength $signal_markers]} {
  incr round
  if {$round > 4} {
    break
  }
  set marker_nets [obstruct_markers $signal_markers]
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 73 "routing marker net $name has no wires"
    }
    odb::dbWire_destroy [$net getWire]
    puts $report "round $round: wires removed: $name"
  }
  puts "route fix: round $round, wires of [llength $marker_nets] nets removed, detailed routing again"
  if {[catch {detailed_route -droute_end_iter 30 -output_drc $build/reports/route_fix_drc.rpt -verbose 1} message]} {
    puts $report "round $round: routing again stopped ($message); every signal net loses its wires"
    set ripped 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
    puts $report "round $round: wires removed from $ripped nets, guides kept"
    puts "route fix: wires removed from $ripped nets, detailed routing once more"
    detailed_route -droute_end_iter 30 -output_drc $build/reports/route_fix_drc.rpt -verbose 1
  }
  # a marker of the new routing against a supply via stack takes that stack away, as above (the
  # bank's run 37: the first round's wire met the next VDD stack up the same strap)
  set markers [read_markers $build/reports/route_fix_drc.rpt]
  puts $report "round $round: [llength $markers] markers after routing again"
  puts "route fix: round $round, [llength $markers] markers after routing again"
  set signal_markers [remove_supply_stacks $markers]
  set left [llength $signal_markers]
  puts $report "round $round: $removed supply shapes removed in all, $left markers left"
  puts "route fix: round $round, $left markers left"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
close $report
if {$left > 0} {
  utl::error FLW 71 "$left routing markers left; see $build/reports/route_fix.txt"
}

save_stage 13_route_fix
