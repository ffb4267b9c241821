# The top's clock (egu only), sourced by flow/cts.tcl.
#
# Run 26 put the five partition clock pins on the tree builder's macro tree: its root buffer sat at
# the die's centre, 166 ps from the clk pin, the partition pins were reached at 454 ps and the
# top's own flops, delayed by chains to match the partitions' insertion, spread from 454 to
# 1,045 ps, and hold repair stopped at the buffer limit. Here the partition pins leave the clock
# net before the build and get a trunk of their own along the south strip, three buffers deep
# from the clk pin to every partition; the tree builder clocks only the top's flops and clock
# gates. The partitions are then brought to the latest of them by delay buffers ahead of their
# leaf buffers (the engine's pin, at the centre, came 74 ps before the banks' on a trial), and a
# delay chain at the head of the earlier side brings the top's flops to the partitions' flops:
# the partition pin's arrival plus the mean of the clock_tree_path arcs in the partition's view
# at SS, rising edges, latest over the loaded corners.

set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]

# before the build: the partition clock pins leave the clock net
proc trunk_detach_partitions {} {
  global trunk_block trunk_pins
  set trunk_pins {}
  foreach inst [$trunk_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend trunk_pins $iterm
    $iterm disconnect
  }
  if {[llength $trunk_pins] == 0} {
    utl::error FLW 60 "clock trunk: no partition clock pin on the clock net"
  }
}

# each new net's name ends in _net: a net and an instance of one name are not legal Verilog,
# and run 32's netlist, with clk_delay_0 both, did not load in the sign-off's simulation and
# IR runs
proc trunk_new_net {name} {
  global trunk_block
  set net [odb::dbNet_create $trunk_block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# a buffer at (x, y) um, legalized with the tree's cells
proc trunk_new_buffer {name master x y in_net out_net} {
  global trunk_block trunk_dbu
  set inst [odb::dbInst_create $trunk_block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $trunk_dbu)}] [expr {round($y * $trunk_dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  return $inst
}

proc trunk_centre_x {iterm} {
  global trunk_dbu
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $trunk_dbu}]
}

# after the build: clk pin -> head buffer -> one buffer a side (west, centre, east) -> one buffer
# under each partition pin
proc trunk_build {} {
  global trunk_block trunk_dbu trunk_pins trunk_head south_strip
  set port_net [[$trunk_block findBTerm clk] getNet]
  set port_box [[lindex [[$trunk_block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $trunk_dbu}]
  # rows of the south strip: head, sides, leaves
  set y_head 1.08
  set y_side [expr {$south_strip / 2 - 1.08}]
  set y_leaf [expr {$south_strip - 3.24}]

  set trunk_net [trunk_new_net clk_trunk]
  set trunk_head [trunk_new_buffer clk_trunk_head BUFx16f_ASAP7_75t_L $port_x $y_head $port_net $trunk_net]

  set ranked {}
  foreach iterm $trunk_pins {
    lappend ranked [list [trunk_centre_x $iterm] $iterm]
  }
  set ranked [lsort -real -index 0 $ranked]
  set centre ""
  foreach entry $ranked {
    if {$centre eq "" || abs([lindex $entry 0] - $port_x) < abs([lindex $centre 0] - $port_x)} {
      set centre $entry
    }
  }
  set sides [dict create west {} centre [list $centre] east {}]
  foreach entry $ranked {
    if {$entry eq $centre} continue
    dict lappend sides [expr {[lindex $entry 0] < [lindex $centre 0] ? "west" : "east"}] $entry
  }
  dict for {side entries} $sides {
    if {[llength $entries] == 0} continue
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set side_net [trunk_new_net clk_trunk_$side]
    trunk_new_buffer clk_trunk_$side BUFx12f_ASAP7_75t_L [expr {$sum / [llength $entries]}] $y_side \
      $trunk_net $side_net
    foreach entry $entries {
      lassign $entry x iterm
      set name [[$iterm getInst] getName]
      set leaf_net [trunk_new_net clk_trunk_$name]
      trunk_new_buffer clk_trunk_leaf_$name BUFx12f_ASAP7_75t_L $x $y_leaf $side_net $leaf_net
      $iterm connect $leaf_net
    }
  }
}

# rising clock arrival at a pin, latest over the loaded corners, in ps
proc trunk_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 61 "clock trunk: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# the partition's own insertion: mean of the clock_tree_path arcs of its first corner's view
proc trunk_view_insertion {master} {
  global corners
  set file build/$master/abstract/${master}_[lindex $corners 0].lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 62 "clock trunk: no ${kind}_clock_tree_path arc in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# mean arrival at the top's own clk flops, and the partitions' flops as the views give them
proc trunk_measure {} {
  global trunk_pins
  estimate_parasitics -placement
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + [trunk_arrival $pin]}]
    incr count
  }
  set top [expr {$sum / $count}]
  set sum 0.0
  set arrivals {}
  foreach iterm $trunk_pins {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/clk]
    set arrival [trunk_arrival $pin]
    set insertion [trunk_view_insertion [[$inst getMaster] getName]]
    puts [format "clock trunk: %s pin %.1f ps, view insertion %.1f ps, flops %.1f ps" \
      [$inst getName] $arrival $insertion [expr {$arrival + $insertion}]]
    set sum [expr {$sum + $arrival + $insertion}]
    dict set arrivals [$inst getName] [expr {$arrival + $insertion}]
  }
  set partitions [expr {$sum / [llength $trunk_pins]}]
  set arrivals [dict create {*}$arrivals]
  puts [format "clock trunk: top's %d flops at %.1f ps mean, partitions' flops at %.1f ps mean" \
    $count $top $partitions]
  return [list $top $partitions $arrivals]
}

# n buffers of BUFx4f between the given loads, which share one net, and that net; placed from
# (x, y) um westward
proc trunk_insert_chain {loads n prefix x y} {
  set net [[lindex $loads 0] getNet]
  set insts {}
  for {set i 0} {$i < $n} {incr i} {
    set out [trunk_new_net ${prefix}_$i]
    lappend insts [trunk_new_buffer ${prefix}_$i BUFx4f_ASAP7_75t_L [expr {$x - 2.16 * ($i % 8)}] \
      [expr {$y + 0.27 * ($i / 8)}] $net $out]
    set net $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $insts
}

proc trunk_remove_chain {insts loads} {
  if {[llength $insts] == 0} return
  set net [[[lindex $insts 0] findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $insts {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

proc trunk_port_x {} {
  global trunk_block trunk_dbu
  set port_box [[lindex [[$trunk_block findBTerm clk] getBPins] 0] getBBox]
  return [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $trunk_dbu}]
}

# the partitions' flops to within half a buffer of the latest: a chain ahead of each earlier
# partition's leaf buffer, sized from one trial buffer
proc trunk_equalize {} {
  global trunk_block trunk_dbu trunk_pins south_strip
  lassign [trunk_measure] top partitions arrivals
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set trial {}
  dict for {name arrival} $arrivals {
    if {$latest - $arrival < 8.0} continue
    set leaf [$trunk_block findInst clk_trunk_leaf_$name]
    lassign [$leaf getLocation] x y
    set load [$leaf findITerm A]
    set insts [trunk_insert_chain [list $load] 1 clk_trunk_wait_$name \
      [expr {double($x) / $trunk_dbu - 2.16}] [expr {$south_strip - 3.24}]]
    dict set trial $name [list $load $insts $arrival]
  }
  if {[dict size $trial] == 0} return
  lassign [trunk_measure] top partitions trial_arrivals
  dict for {name entry} $trial {
    lassign $entry load insts arrival
    set step [expr {[dict get $trial_arrivals $name] - $arrival}]
    trunk_remove_chain $insts [list $load]
    set n [expr {$step > 1.0 ? int(round(($latest - $arrival) / $step)) : 0}]
    if {$n == 0} continue
    set leaf [$trunk_block findInst clk_trunk_leaf_$name]
    lassign [$leaf getLocation] x y
    trunk_insert_chain [list $load] $n clk_trunk_wait_$name [expr {double($x) / $trunk_dbu - 2.16}] \
      [expr {$south_strip - 3.24}]
    puts [format "clock trunk: %d buffers ahead of %s's leaf (%.1f ps a buffer)" $n $name $step]
  }
}

# the earlier side waits: a chain of BUFx4f at the clock pin, sized from one trial buffer and
# corrected once
proc trunk_balance {} {
  global trunk_block trunk_head
  lassign [trunk_measure] top partitions
  set port_net [[$trunk_block findBTerm clk] getNet]
  if {$top < $partitions} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] ne $trunk_head} {
        lappend loads $iterm
      }
    }
    set side "top's flops"
  } else {
    set loads [list [$trunk_head findITerm A]]
    set side "partitions"
  }
  set x [trunk_port_x]
  set gap [expr {abs($partitions - $top)}]
  set chain [trunk_insert_chain $loads 1 clk_delay $x 2.16]
  lassign [trunk_measure] top1 partitions1
  set step [expr {abs(abs($partitions1 - $top1) - $gap)}]
  trunk_remove_chain $chain $loads
  set n [expr {$step > 1.0 ? int(round($gap / $step)) : 0}]
  for {set round 0} {$round < 2} {incr round} {
    if {$n <= 0} break
    set chain [trunk_insert_chain $loads $n clk_delay $x 2.16]
    lassign [trunk_measure] top partitions
    set left [expr {$side eq "partitions" ? $top - $partitions : $partitions - $top}]
    puts [format "clock trunk: %d buffers ahead of the %s, %.1f ps left" $n $side $left]
    set more [expr {int(round($left / $step))}]
    if {$more == 0 || $round == 1} break
    trunk_remove_chain $chain $loads
    set n [expr {$n + $more}]
  }
}
