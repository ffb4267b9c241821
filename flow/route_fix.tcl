# Markers that detailed routing leaves against the power grid.
#
# The bank's run 25 stopped at 3 markers from its 28th iteration on, each an M3 spacing between a
# signal wire and the M3 pad of a power via stack (M2 rail to M5 strap), among the port queues'
# flops in the north-west corner. Each rail meets a strap every 5.4 um, so one stack less leaves
# the rail fed from both sides. This stage removes every supply via of the marker's supply net
# whose stack touches the marker, writes what it removed to reports/route_fix.txt, and fails if a
# marker is left that names no supply net. With no markers it saves the database unchanged.
source flow/common.tcl
load_stage 12_detail_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/route_fix.txt w]

# markers of the last iteration
set markers {}
set stream [open $build/reports/route_drc.rpt]
set type ""
set sources {}
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
    set sources {}
    foreach source $text {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend sources $name
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
      -> x0 y0 x1 y1 layer]} {
    lappend markers [list $type $sources [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $layer]
  } elseif {$line ne ""} {
    utl::error FLW 70 "route_drc.rpt: unparsed line: $line"
  }
}
close $stream
puts $report "[llength $markers] markers after detailed routing"

proc touches {box x0 y0 x1 y1} {
  return [expr {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0}]
}

set removed 0
set left 0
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
    incr left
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
    incr left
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
puts $report "$removed supply shapes removed, $left markers left"
close $report
puts "route fix: $removed supply shapes removed, $left markers left"
if {$left > 0} {
  utl::error FLW 71 "$left routing markers name no supply net; see $build/reports/route_fix.txt"
}

save_stage 13_route_fix
