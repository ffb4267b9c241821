# after the clock tree: each chain keeps its flops, its first and its last, and visits its other
# flops leaf net by leaf net, so that nearly every shift link shares its whole clock path and
# needs no hold buffer
proc scan_reorder_by_leaf {} {
  set block [ord::get_db_block]

  # the scan flop or buffer that drives a net, through buffers
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set next {}
  set heads {}
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    set source ""
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set source $inst
        break
      }
      if {![string match BUF* $master]} break
      set net [[$inst findITerm A] getNet]
    }
    if {$source eq ""} {
      lappend heads $flop
    } else {
      dict set next [$source getName] $flop
    }
  }

  set reordered 0
  foreach head $heads {
    set chain [list $head]
    set flop $head
    while {[dict exists $next [$flop getName]]} {
      set flop [dict get $next [$flop getName]]
      lappend chain $flop
    }
    if {[llength $chain] < 4} continue

    # interior flops grouped by leaf net, groups and members in nearest-neighbour order
    set inner [lrange $chain 1 end-1]
    set groups {}
    foreach flop $inner {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set points {}
    dict for {leaf members} $groups {
      set x 0.0
      set y 0.0
      foreach flop $members {
        lassign [scan_location $flop] fx fy
        set x [expr {$x + double($fx) / [llength $members]}]
        set y [expr {$y + double($fy) / [llength $members]}]
      }
      foreach flop $members {
        lassign [scan_location $flop] fx fy
        lappend points [list [expr {$x + 0.02 * ($fx - $x)}] [expr {$y + 0.02 * ($fy - $y)}] $flop]
      }
    }
    set order [scan_path $points [scan_location $head]]
    set chain [concat [list $head] $order [list [lindex $chain end]]]

    # each SI straight from the QN before it
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set previous [lindex $chain [expr {$i - 1}]]
      set flop [lindex $chain $i]
      set input [$flop findITerm SI]
      set old [$input getNet]
      $input disconnect
      $input connect [scan_net_of [$previous findITerm QN] "[$previous getName]_scan"]
      if {$old ne "NULL"} {
        scan_sweep $old
      }
    }
    incr reordered
  }
  utl::info FLW 42 "$reordered scan chains visit their flops leaf by leaf"
  return $reordered
}
