# scan insertion on the database: flops swapped after the floorplan, chains stitched by location
# after global placement

proc scan_swap_flops {} {
  global tie_low
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]

  # shift inputs tied low until the chains are stitched
  lassign $tie_low tie_master tie_pin
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm $tie_pin] connect $tie_net

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![string match DFF* $old_master]} continue
    if {![regsub {^DFFHQN(x[123]_)} $old_master {SDFH\1} new_master]} {
      utl::error FLW 30 "[$inst getName] is a $old_master, which has no scan twin"
    }

    # same name, module, place and nets
    set name [$inst getName]
    set module [$inst getModule]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $new_master] $name 0 $module]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $tie_net
    if {$status ni {NONE UNPLACED}} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  if {$swapped == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 31 "$swapped flops swapped to scan flops"
  return $swapped
}

# clock port of a clock pin, through buffers, inverters and clock gates
proc scan_clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# first stage of an egu_sync: a flop under a *_sync instance whose D does not come, through
# buffers and inverters, from a flop of the same instance
proc scan_sync_first {inst} {
  set name [$inst getName]
  if {![regexp {^(.*_sync)/[^/]+$} $name -> parent]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match SDF* [[$source getMaster] getName]]} {
      return [expr {![string match $parent/* [$source getName]]}]
    }
    set inputs [scan_signal_inputs $source]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return 1
}

proc scan_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [scan_centre [[lindex [$bterm getBPins] 0] getBBox]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# greedy nearest-neighbour path through {x y flop} points from a start point, on a bucket grid
proc scan_path {points start} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
  set pitch [expr {max(1.0, 2.0 * sqrt(double($width) * $height / $count))}]
  set columns [expr {int($width / $pitch) + 1}]
  set rows [expr {int($height / $pitch) + 1}]
  set reach [expr {max($columns, $rows)}]

  array set bucket {}
  set index 0
  foreach point $points {
    lassign $point x y item
    set px($index) $x
    set py($index) $y
    set pi($index) $item
    lappend bucket([expr {int(($x - $left) / $pitch)}],[expr {int(($y - $bottom) / $pitch)}]) $index
    incr index
  }

  # the first point is the nearest to the start, found by a full search
  lassign $start here_x here_y
  set best -1
  for {set i 0} {$i < $count} {incr i} {
    set distance [expr {abs($px($i) - $here_x) + abs($py($i) - $here_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }

  set order {}
  while {$best >= 0} {
    lappend order $pi($best)
    set key [expr {int(($px($best) - $left) / $pitch)}],[expr {int(($py($best) - $bottom) / $pitch)}]
    set members $bucket($key)
    set members [lreplace $members [lsearch -exact -integer $members $best] [lsearch -exact -integer $members $best]]
    if {[llength $members]} {
      set bucket($key) $members
    } else {
      unset bucket($key)
    }
    set here_x $px($best)
    set here_y $py($best)
    set column [expr {int(($here_x - $left) / $pitch)}]
    set row [expr {int(($here_y - $bottom) / $pitch)}]

    # rings of buckets outward until no closer point can remain
    set best -1
    for {set ring 0} {$ring <= $reach} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        set step [expr {abs($dx) == $ring ? 1 : 2 * $ring}]
        for {set dy -$ring} {$dy <= $ring} {incr dy [expr {max(1, $step)}]} {
          set key [expr {$column + $dx}],[expr {$row + $dy}]
          if {![info exists bucket($key)]} continue
          foreach i $bucket($key) {
            set distance [expr {abs($px($i) - $here_x) + abs($py($i) - $here_y)}]
            if {$best < 0 || $distance < $best_distance} {
              set best $i
              set best_distance $distance
            }
          }
        }
      }
      if {$best >= 0 && $best_distance <= $ring * $pitch} break
    }
  }
  return $order
}

proc scan_numbers {count} {
  set numbers {}
  for {set i 0} {$i < $count} {incr i} {
    lappend numbers $i
  }
  return $numbers
}

proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [scan_permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

proc scan_location {flop} {
  return [scan_centre [$flop getBBox]]
}

# flops of one clock cut into balanced pieces of one path, each piece given to the chain and
# direction that need the shortest connections from its entry point and to its exit point
proc scan_split {flops entries exits} {
  set points {}
  foreach flop $flops {
    lappend points [concat [scan_location $flop] [list $flop]]
  }
  set chains [llength $entries]
  set x 0
  set y 0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 0] / $chains}]
    set y [expr {$y + [lindex $entry 1] / $chains}]
  }
  set order [scan_path $points [list $x $y]]

  set count [llength $order]
  set pieces {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    lappend pieces [lrange $order $first $last]
  }

  set cost {}
  for {set p 0} {$p < $chains} {incr p} {
    set head [scan_location [lindex $pieces $p 0]]
    set tail [scan_location [lindex $pieces $p end]]
    for {set k 0} {$k < $chains} {incr k} {
      set forward [expr {[scan_distance [lindex $entries $k] $head] + [scan_distance $tail [lindex $exits $k]]}]
      set backward [expr {[scan_distance [lindex $entries $k] $tail] + [scan_distance $head [lindex $exits $k]]}]
      dict set cost $p,$k [list [expr {min($forward, $backward)}] [expr {$backward < $forward}]]
    }
  }
  set best_total -1
  set numbers [scan_numbers $chains]
  foreach assignment [scan_permutations $numbers] {
    set total 0
    foreach k $assignment p $numbers {
      set total [expr {$total + [lindex [dict get $cost $p,$k] 0]}]
    }
    if {$best_total < 0 || $total < $best_total} {
      set best_total $total
      set best $assignment
    }
  }
  set result [lrepeat $chains {}]
  foreach k $best p $numbers {
    set piece [lindex $pieces $p]
    if {[lindex [dict get $cost $p,$k] 1]} {
      set piece [lreverse $piece]
    }
    lset result $k $piece
  }
  return $result
}

# a piece must not end on a synchronizer's first stage: the last other flop takes its place
proc scan_sync_last {piece} {
  set end [expr {[llength $piece] - 1}]
  for {set i $end} {$i >= 0} {incr i -1} {
    if {![scan_sync_first [lindex $piece $i]]} break
  }
  if {$i < 0} {
    utl::error FLW 32 "a scan chain holds only synchronizer first stages"
  }
  if {$i != $end} {
    set flop [lindex $piece $i]
    set piece [linsert [lreplace $piece $i $i] end $flop]
  }
  return $piece
}

proc scan_chain_lengths {path} {
  set lengths {}
  if {![file exists $path]} {
    return $lengths
  }
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+)\s+\S+\s+(\d+)\s} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $handle
  return $lengths
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a net without loads loses its tie, buffer or inverter driver, and so on up the cone
proc scan_sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    set next "NULL"
    foreach driver $drivers {
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF|INV)} $master]} {
        return
      }
      set inputs [scan_signal_inputs $driver]
      if {[llength $inputs]} {
        set next [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# a partition's chain lengths come from its own report, by default build/PARTITION/reports/
# scan_chains.txt beside this level's build folder; partition_reports maps master names to others
proc scan_stitch_chains {report_path {partition_reports {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # scan ports, and partitions west to east
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  set partition_chains 0
  if {[llength $partitions]} {
    set partition_chains [llength [lsearch -all [lmap iterm [[lindex $partitions 0] getITerms] {[$iterm getMTerm] getName}] {scan_in*}]]
  }

  # scan flops by clock domain
  set domains {}
  set flop_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      utl::error FLW 33 "[$inst getName] ($master) is not a scan flop"
    }
    if {![string match SDF* $master]} continue
    set clock [scan_clock_of [$inst findITerm CLK]]
    if {$clock eq ""} {
      utl::error FLW 34 "clock of [$inst getName] does not trace back to a port"
    }
    dict lappend domains $clock $inst
    incr flop_count
  }

  # the core clock takes as many chains as each partition has, or all of them; every other
  # clock one chain of its own
  set core_chains [expr {$partition_chains ? $partition_chains : $chains}]
  set plan {}
  if {[dict exists $domains clk]} {
    dict set plan clk [scan_numbers $core_chains]
  }
  set next $core_chains
  foreach clock [lsort [dict keys $domains]] {
    if {$clock eq "clk"} continue
    dict set plan $clock [list $next]
    incr next
  }
  if {$next != $chains} {
    utl::error FLW 35 "[dict size $domains] clocks ([join [dict keys $domains] {, }]) for $chains scan chains"
  }

  # own flops of a core chain start at the last partition's output, others at the port
  set old_nets {}
  set wire {}
  dict for {clock indices} $plan {
    set entries {}
    set exits {}
    foreach k $indices {
      if {$clock eq "clk" && [llength $partitions]} {
        lappend entries [scan_centre [[[lindex $partitions end] findITerm "scan_out\[$k\]"] getBBox]]
      } else {
        lappend entries [scan_port_location "scan_in\[$k\]"]
      }
      lappend exits [scan_port_location "scan_out\[$k\]"]
    }
    set pieces [scan_split [dict get $domains $clock] $entries $exits]

    foreach k $indices piece $pieces {
      set piece [scan_sync_last $piece]
      set in_port [$block findBTerm "scan_in\[$k\]"]
      set out_port [$block findBTerm "scan_out\[$k\]"]
      set net [$in_port getNet]
      set here [scan_port_location "scan_in\[$k\]"]
      set length 0

      # partitions, then the own flops
      set stages {}
      if {$clock eq "clk"} {
        set stages $partitions
      }
      foreach stage [concat $stages $piece] {
        if {[[$stage getMaster] isBlock]} {
          set input [$stage findITerm "scan_in\[$k\]"]
          set output [$stage findITerm "scan_out\[$k\]"]
          set output_name "scan_[$stage getName]_$k"
        } else {
          set input [$stage findITerm SI]
          set output [$stage findITerm QN]
          set output_name "[$stage getName]_scan"
        }
        set old [$input getNet]
        if {$old ne "NULL"} {
          dict set old_nets [$old getName] $old
          $input disconnect
        }
        $input connect $net
        set there [scan_centre [$input getBBox]]
        set length [expr {$length + [scan_distance $here $there]}]
        set here [scan_centre [$output getBBox]]
        set net [scan_net_of $output $output_name]
      }
      set old [$out_port getNet]
      dict set old_nets [$old getName] $old
      $out_port connect $net
      # a net left with the port's name is written out as the port: at the top the RTL's link
      # from the last bank kept the name scan_out[k], and the netlist drove each port twice
      if {[$old getName] eq [$out_port getName]} {
        $old rename "scan_link_out_$k"
      }
      set length [expr {$length + [scan_distance $here [scan_port_location "scan_out\[$k\]"]]}]
      dict set wire $k [expr {double($length) / $dbu}]
    }
  }

  # ties and buffers left without loads
  dict for {name net} $old_nets {
    scan_sweep $net
  }

  # every chain traced from its input port, and every flop in exactly one
  set partition_lengths {}
  set build_root [file dirname [file dirname [file dirname $report_path]]]
  foreach partition $partitions {
    set master [[$partition getMaster] getName]
    set path [file join $build_root $master reports scan_chains.txt]
    if {[dict exists $partition_reports $master]} {
      set path [dict get $partition_reports $master]
    }
    set lengths [scan_chain_lengths $path]
    if {[dict size $lengths] != $partition_chains} {
      utl::error FLW 36 "no scan chain lengths of $master in $path"
    }
    dict set partition_lengths [$partition getName] $lengths
  }
  set report [open $report_path w]
  puts $report [format "%-6s %-9s %7s %6s %8s  %s" chain clock length own wire_um through]
  set stitched 0
  set longest 0
  set shortest -1
  dict for {clock indices} $plan {
    foreach k $indices {
      set net [[$block findBTerm "scan_in\[$k\]"] getNet]
      set own 0
      set length 0
      set through {}
      set out_port [$block findBTerm "scan_out\[$k\]"]
      while {[lsearch -exact [$net getBTerms] $out_port] < 0} {
        set next {}
        foreach iterm [$net getITerms] {
          set name [[$iterm getMTerm] getName]
          if {$name eq "SI" || $name eq "scan_in\[$k\]"} {
            lappend next $iterm
          }
        }
        if {[llength $next] != 1} {
          close $report
          utl::error FLW 37 "scan chain $k breaks at net [$net getName]"
        }
        set stage [[lindex $next 0] getInst]
        if {[info exists seen($k,$stage)]} {
          close $report
          utl::error FLW 38 "scan chain $k passes [$stage getName] twice"
        }
        set seen($k,$stage) 1
        if {[[$stage getMaster] isBlock]} {
          lappend through [$stage getName]
          incr length [dict get $partition_lengths [$stage getName] $k]
          set net [[$stage findITerm "scan_out\[$k\]"] getNet]
        } else {
          if {[scan_clock_of [$stage findITerm CLK]] ne $clock} {
            close $report
            utl::error FLW 39 "scan chain $k mixes clocks at [$stage getName]"
          }
          incr own
          incr length
          set net [[$stage findITerm QN] getNet]
        }
      }
      set longest [expr {max($longest, $length)}]
      set shortest [expr {$shortest < 0 ? $length : min($shortest, $length)}]
      incr stitched $own
      puts $report [format "%-6d %-9s %7d %6d %8.1f  %s" $k $clock $length $own [dict get $wire $k] [join $through]]
    }
  }
  puts $report "\nscan flops $flop_count, stitched $stitched, longest chain $longest, shortest $shortest"
  close $report
  if {$stitched != $flop_count} {
    utl::error FLW 40 "[expr {$flop_count - $stitched}] scan flops left out of the chains"
  }
  utl::info FLW 41 "$chains scan chains, $stitched flops, longest $longest"
  return 0
}
