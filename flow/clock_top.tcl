# The top's register tree, sourced by flow/cts.tcl after its leaves are dealt again (egu only).
#
# The top's flops lie in the north and south strips and the channels, so the tree builder's
# H-tree over their bounding box leaves long parent nets, and the leaves' regrouping then moves
# each leaf to the centre of its sinks, away from its parent: in run 38 clknet_3_2_0_clk_regs ran
# from its BUFx12 at (189.8, 213.8) um to 17 leaves between x = 80 and 143 um and reached them with
# up to 664 ps of slew at SS (a pulse-width miss, 24 clock-pin slew misses). Here each buffer above
# the leaves moves to the centre of its loads, one level at a time up to the root's children, so
# the parent nets follow the leaves. A trial on run 37's placement took the worst slew at a leaf's
# input from 313 to 173 ps on the placement's estimate; the trunk's balance runs after this.

proc top_tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# centre of the instances on a net other than its driver, in database units
proc top_loads_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# buffers whose loads are all buffers of the tree, lowest level first; the root buffer stays
proc top_parents_recentre {{levels 3} {threshold 5.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved_nets {}
  set level_buffers {}
  foreach inst [top_tree_buffers] {
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set leaf 0
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend moved_nets [[$inst findITerm A] getNet]
    }
  }
  for {set level 1} {$level <= $levels} {incr level} {
    set parents {}
    foreach net [lsort -unique $moved_nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
      lappend parents [$driver getInst]
    }
    set count 0
    set farthest 0.0
    set moved_nets {}
    foreach inst [lsort -unique $parents] {
      set in_net [[$inst findITerm A] getNet]
      # the root buffer is fed from the port or the trunk, not from the tree
      set feeder [$in_net getFirstOutput]
      if {$feeder eq "NULL" || ![string match clkbuf_* [[$feeder getInst] getName]]} continue
      set centre [top_loads_centre [[$inst findITerm Y] getNet]]
      if {$centre eq ""} continue
      lassign $centre x y
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set old_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set old_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
      if {$distance < $threshold} continue
      $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
      incr count
      set farthest [expr {max($farthest, $distance)}]
      lappend moved_nets $in_net
    }
    utl::info FLW 85 [format "clock tree level %d above the leaves: %d buffers moved to their loads' centre, farthest %.1f um" \
      $level $count $farthest]
    if {$count == 0} break
  }
}
