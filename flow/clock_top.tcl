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
#
# The tree builder's delay buffers (delaybuf_*) sit in chains between a parent and a child. Left
# where the builder put them while the buffers around them moved, a chain ran back and forth:
# in run 49 a receiver's gated branch went from (296.7, 133.1) um to a delay buffer at (198.4,
# 123.9) and on to the next at (296.7, 126.1), about 100 um each way, and such wire-heavy branches
# kept their delay at FF while the balance chains of the other branches lost about half of
# theirs, so a tree balanced at SS spread by about 140 ps at FF. A delay buffer now follows its one
# load, and the buffer ahead of it follows in the same level, so a chain lies at its load.

proc top_tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name]}]
}

proc top_tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[top_tree_buffer $inst]} {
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
      if {![top_tree_buffer [$iterm getInst]]} {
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
      if {$driver eq "NULL" || ![top_tree_buffer [$driver getInst]]} continue
      lappend parents [$driver getInst]
    }
    set count 0
    set farthest 0.0
    set moved_nets {}
    set queue [lsort -unique $parents]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set in_net [[$inst findITerm A] getNet]
      # the root buffer is fed from the port or the trunk, not from the tree
      set feeder [$in_net getFirstOutput]
      if {$feeder eq "NULL" || ![top_tree_buffer [$feeder getInst]]} continue
      set centre [top_loads_centre [[$inst findITerm Y] getNet]]
      if {$centre eq ""} continue
      lassign $centre x y
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set old_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set old_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
      set chain [string match delaybuf_* [$inst getName]]
      if {$distance >= $threshold} {
        $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
        incr count
        set farthest [expr {max($farthest, $distance)}]
      } elseif {!$chain} {
        continue
      }
      # a delay buffer of the tree builder has one load: the buffer ahead of it follows within
      # the same level, so that the chain lies at its load and not along the way back to its
      # parent
      if {$chain && [string match delaybuf_* [[$feeder getInst] getName]]} {
        lappend queue [$feeder getInst]
      } else {
        lappend moved_nets $in_net
      }
    }
    utl::info FLW 85 [format "clock tree level %d above the leaves: %d buffers moved to their loads' centre, farthest %.1f um" \
      $level $count $farthest]
    if {$count == 0} break
  }
}

# The top's register tree, balanced by delay ahead of its early branches. After the tree builder,
# the leaves' regrouping and the recentring above, the top's 7,024 flops spread from 598.2 to
# 833.5 ps at SS (median 713.6 ps, run 39's tree database), 10,593 hold buffers followed that
# spread, and 254 port registers stood more than 55.5 ps from their mean. A trial of this pass on
# that database put 402 buffers in and took them to 745.9 to 832.8 ps (median 765.0 ps). Here the tree is walked from the root, one depth at a time: a buffer or
# clock gate whose latest sink arrives more than one chain buffer before the target takes as many
# BUFx4f ahead of its clock input as fit below the target, so no sink is made later than the
# target and a branch whose sinks are all early waits once, high in the tree. The target is a
# high quantile of the flops' arrivals: the few sinks above it keep their arrival.

# rising clock arrival at each of the top's own flops, latest over the loaded corners, in ps, by
# the database's clock pin
proc top_sink_arrivals {} {
  global top_arrivals
  set top_arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict set top_arrivals $iterm [expr {[$path arrival] * 1e12}]
  }
  return [lsort -real [dict values $top_arrivals]]
}

proc top_sink_arrival {iterm} {
  global top_arrivals
  if {[dict exists $top_arrivals $iterm]} {
    return [dict get $top_arrivals $iterm]
  }
  return ""
}

# the clock input of a tree node, or NULL for a sink
proc top_node_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

proc top_node_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# the register tree's nodes by depth from the clock port, the partitions' trunk left out
proc top_tree_levels {} {
  set block [ord::get_db_block]
  set levels {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match clk_trunk* [$inst getName]]} continue
        if {[top_node_input $inst] ne $iterm} continue
        lappend level $inst
        set out [[top_node_output $inst] getNet]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
    if {[llength $level] > 0} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

# latest sink arrival under each node, over the sinks of every depth below it
proc top_latest_under {levels} {
  set latest [dict create]
  foreach level [lreverse $levels] {
    foreach inst $level {
      set value ""
      set out [[top_node_output $inst] getNet]
      if {$out eq "NULL"} continue
      foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[top_node_input $load] eq $iterm} {
          if {![dict exists $latest $load]} continue
          set arrival [dict get $latest $load]
        } else {
          set arrival [top_sink_arrival $iterm]
        }
        if {$arrival ne "" && ($value eq "" || $arrival > $value)} {
          set value $arrival
        }
      }
      if {$value ne ""} {
        dict set latest $inst $value
      }
    }
  }
  return $latest
}

proc top_quantile {values q} {
  return [lindex $values [expr {min([llength $values] - 1, int($q * [llength $values]))}]]
}

proc top_leaves_balance {{quantile 0.9} {step 21.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # the tree builder's buffers, the gate copies and the recentred parents stand where they were
  # put, on other cells and on the partitions; they are legalized before the tree is measured.
  # Balanced unlegalized, the top's flops spread from 744.7 to 820.5 ps at SS (10% to 90%: 749.2
  # to 768.6) before the stage's legalization and from 733.9 to 894.6 ps (773.6 to 837.8) after it
  # (run 49, a copy of the clock tree stage)
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing
  set before [top_sink_arrivals]
  set target [top_quantile $before $quantile]
  utl::info FLW 86 [format "register tree before balance: %d flops, %.1f to %.1f ps, 10%% %.1f, median %.1f, target %.1f ps" \
    [llength $before] [lindex $before 0] [lindex $before end] [top_quantile $before 0.1] \
    [top_quantile $before 0.5] $target]
  set levels [top_tree_levels]
  set added 0
  set index 0
  for {set depth 0} {$depth < [llength $levels]} {incr depth} {
    if {$depth > 0} {
      estimate_parasitics -placement
      sta::find_timing
      top_sink_arrivals
    }
    set latest [top_latest_under [lrange $levels $depth end]]
    set count 0
    foreach inst [lindex $levels $depth] {
      if {![dict exists $latest $inst]} continue
      set n [expr {int(floor(($target - [dict get $latest $inst]) / $step))}]
      if {$n <= 0} continue
      lassign [$inst getLocation] x y
      trunk_insert_chain [list [top_node_input $inst]] $n clk_balance_$index \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
      incr index
      incr count $n
    }
    incr added $count
    # each depth's chains are legalized before the next depth is measured
    if {$count > 0} {
      detailed_placement
    }
    utl::info FLW 87 "register tree depth $depth: $count buffers ahead of [llength [lindex $levels $depth]] nodes"
  }
  estimate_parasitics -placement
  sta::find_timing
  set after [top_sink_arrivals]
  utl::info FLW 88 [format "register tree after balance: %d buffers, %.1f to %.1f ps, 10%% %.1f, median %.1f, 90%% %.1f ps" \
    $added [lindex $after 0] [lindex $after end] [top_quantile $after 0.1] [top_quantile $after 0.5] \
    [top_quantile $after 0.9]]
}
