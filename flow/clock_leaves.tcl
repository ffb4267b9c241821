# Leaf clusters of the clock trees, sourced by flow/cts.tcl after the tree is built.
#
# The tree builder clusters the sinks of a large clock net before it lays its H-tree, but a gated
# net (the output of a clock gate, under 200 sinks here) gets no clusters: its sinks go to the
# H-tree's last buffers, which stand on a regular grid over the sinks' bounding box. Where the
# sinks lie along a thin strip, most of those grid points have no sinks near them, and a leaf
# buffer drives sinks up to 100 um away. At the top (run 32), the local receiver's leaves spanned
# up to 96 x 36 um; on the global route's estimate their nets were 3 to 5 times the sinks'
# bounding box and reached the flops with 680 to 840 ps of slew and 230 to 280 ps of wire delay
# at SS, where the tree builder had seen a balanced tree. At the engine, the same grid put the
# parking queue's leaves across the SRAMs, about 40 um from their sinks (clock-pin slew 211 ps,
# run 25).
#
# Here the sinks of each tree are dealt out again among that tree's own leaf buffers by a
# k-means in which no leaf takes more than twice an even share, and each leaf buffer moves to the
# centre of its sinks; a tree keeps its old leaves where the new widest leaf is no narrower.
# Leaves stay at the same depth of the same tree; only the last wires and the wires into the
# leaves change, and the repair after the tree sees the result.

# the leaf buffers: tree buffers whose output drives a sink that is not a buffer
proc leaves_collect {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set sinks {}
    set leaf 1
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    if {!$leaf || [llength $sinks] == 0} continue
    # the tree: the net above the chain of tree and wire buffers that feeds this leaf; a delay
    # buffer of the tree's balancing starts a tree of its own
    set net [[$inst findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"
           && [string match BUF* [[[$driver getInst] getMaster] getName]]
           && ![string match delaybuf_* [[$driver getInst] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict lappend groups [$net getName] [list $inst $sinks]
  }
  return $groups
}

proc leaves_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# points dealt to the nearest centre with room left, centres moved to their points' mean, ten
# rounds; returns each point's centre and the centres
proc clock_kmeans {points centres room} {
  set k [llength $centres]
  set n [llength $points]
  for {set round 0} {$round < 10} {incr round} {
    set pairs {}
    set s 0
    foreach point $points {
      lassign $point px py
      set c 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend pairs [list [expr {abs($px - $cx) + abs($py - $cy)}] $s $c]
        incr c
      }
      incr s
    }
    set owner [lrepeat $n -1]
    set load [lrepeat $k 0]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair d s c
      if {[lindex $owner $s] >= 0 || [lindex $load $c] >= $room} continue
      lset owner $s $c
      lset load $c [expr {[lindex $load $c] + 1}]
    }
    set sum_x [lrepeat $k 0.0]
    set sum_y [lrepeat $k 0.0]
    foreach point $points c $owner {
      lassign $point px py
      lset sum_x $c [expr {[lindex $sum_x $c] + $px}]
      lset sum_y $c [expr {[lindex $sum_y $c] + $py}]
    }
    for {set c 0} {$c < $k} {incr c} {
      if {[lindex $load $c] > 0} {
        lset centres $c [list [expr {[lindex $sum_x $c] / [lindex $load $c]}] \
                           [expr {[lindex $sum_y $c] / [lindex $load $c]}]]
      }
    }
  }
  return [list $owner $centres]
}

# one tree: sinks dealt to the nearest centre with room left, centres moved to their sinks' mean,
# ten rounds
proc leaves_regroup_tree {leaves} {
  set centres {}
  set sinks {}
  foreach leaf $leaves {
    lassign $leaf inst leaf_sinks
    lassign [$inst getLocation] x y
    lappend centres [list $x $y]
    lappend sinks {*}$leaf_sinks
  }
  set room [expr {int(ceil(2.0 * [llength $sinks] / [llength $centres]))}]
  set points {}
  foreach sink $sinks {
    lappend points [leaves_centre $sink]
  }
  lassign [clock_kmeans $points $centres $room] owner centres
  # rewire and move
  set nets {}
  foreach leaf $leaves {
    lappend nets [[[lindex $leaf 0] findITerm Y] getNet]
  }
  foreach sink $sinks c $owner {
    set net [lindex $nets $c]
    if {[$sink getNet] ne $net} {
      $sink disconnect
      $sink connect $net
    }
  }
  set c 0
  foreach leaf $leaves {
    set inst [lindex $leaf 0]
    if {[lsearch -exact $owner $c] < 0} {
      incr c
      continue
    }
    lassign [lindex $centres $c] cx cy
    set box [$inst getBBox]
    $inst setLocation [expr {round($cx - [$box getDX] / 2.0)}] [expr {round($cy - [$box getDY] / 2.0)}]
    $inst setPlacementStatus PLACED
    incr c
  }
}

# the largest leaf span of a tree, in um
proc leaves_span {leaves} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0.0
  foreach leaf $leaves {
    if {[llength [lindex $leaf 1]] == 0} continue
    set xs {}
    set ys {}
    foreach sink [lindex $leaf 1] {
      lassign [leaves_centre $sink] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set worst [expr {max($worst, $span)}]
  }
  return $worst
}

# every tree whose widest leaf spans over 30 um (width plus height)
proc leaves_regroup {} {
  set groups [leaves_collect]
  set count 0
  dict for {root leaves} $groups {
    if {[llength $leaves] < 2} continue
    set before [leaves_span $leaves]
    if {$before <= 30.0} continue
    # the old leaves, to go back to when the new ones are no narrower
    set saved {}
    foreach leaf $leaves {
      set inst [lindex $leaf 0]
      lappend saved [list $inst [$inst getLocation] [[$inst findITerm Y] getNet] [lindex $leaf 1]]
    }
    leaves_regroup_tree $leaves
    set after [leaves_span [dict get [leaves_collect_tree $leaves] leaves]]
    if {$after >= $before} {
      foreach entry $saved {
        lassign $entry inst location net sinks
        $inst setLocation {*}$location
        foreach sink $sinks {
          if {[$sink getNet] ne $net} {
            $sink disconnect
            $sink connect $net
          }
        }
      }
      utl::info FLW 82 [format "clock leaves of %s: %d leaves, widest %.1f um, kept (dealt again: %.1f um)" \
                          $root [llength $leaves] $before $after]
      continue
    }
    utl::info FLW 80 [format "clock leaves of %s: %d leaves, widest %.1f um, now %.1f um" \
                        $root [llength $leaves] $before $after]
    incr count
  }
  utl::info FLW 81 "clock leaves dealt again in $count trees"
}

# the same leaves with their sinks as they are now
proc leaves_collect_tree {leaves} {
  set fresh {}
  foreach leaf $leaves {
    set inst [lindex $leaf 0]
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        lappend sinks $iterm
      }
    }
    lappend fresh [list $inst $sinks]
  }
  return [dict create leaves $fresh]
}

# Clock gates cloned by location, before the tree is built. A gate's registers lie where their
# data go: the engine's parking-queue entries (160 flops a gate) spread over 40 to 50 um, the
# gated trees' leaf nets ran up to 43 ps of wire delay, and 157 clock pins reached 153.8 ps of
# slew at TT against the 60 ps limit (run 38). Each gate whose sinks exceed a cluster's count or
# span gets one copy for each cluster of about 12 sinks, placed at the cluster's centre and fed
# from the same clock, enable and test enable, so that each copy drives a short net and the
# tree builder reaches the copies as sinks of the register tree.
proc gates_clone {skip {per_gate 12} {span_limit 25.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $skip} continue
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set sinks {}
    set points {}
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks $iterm
      lappend points [leaves_centre $iterm]
    }
    set n [llength $sinks]
    if {$n == 0} continue
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    $gate swapMaster $master
    if {$n <= $per_gate && $span <= $span_limit} continue

    # first centres: every k-th sink in x order
    set k [expr {max(int(ceil(double($n) / $per_gate)), 2)}]
    set order [lsort -real -indices [lmap point $points {lindex $point 0}]]
    set centres {}
    for {set c 0} {$c < $k} {incr c} {
      lappend centres [lindex $points [lindex $order [expr {int(($c + 0.5) * $n / $k)}]]]
    }
    lassign [clock_kmeans $points $centres [expr {int(ceil(1.5 * $n / $k))}]] owner centres

    # copy c drives cluster c; the gate itself keeps cluster 0
    set drivers [list $gate]
    set nets [list $out]
    for {set c 1} {$c < $k} {incr c} {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$c"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$out getName]_copy$c"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      lappend drivers $copy
      lappend nets $net
    }
    foreach sink $sinks c $owner {
      set net [lindex $nets $c]
      if {[$sink getNet] ne $net} {
        $sink disconnect
        $sink connect $net
      }
    }
    foreach driver $drivers centre $centres {
      lassign $centre cx cy
      set box [$driver getBBox]
      $driver setLocation [expr {round($cx - [$box getDX] / 2.0)}] [expr {round($cy - [$box getDY] / 2.0)}]
      $driver setPlacementStatus PLACED
    }
    utl::info FLW 83 [format "clock gate %s: %d sinks over %.1f um, %d copies" [$gate getName] $n $span [expr {$k - 1}]]
    incr gates
    incr copies [expr {$k - 1}]
  }
  utl::info FLW 84 "clock gates cloned: $gates gates, $copies copies"
}
