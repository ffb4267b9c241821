# clock tree edits shared by the tree stage (flow/cts.tcl) and the ECO stage with routing
# (flow/eco_route.tcl): the tree's buffers found through the database, and the move of a clock
# leaf that lies far behind its parent. Arrivals are read from the timer's current parasitics.

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# a buffer on a clock net
proc clock_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst getFirstOutput]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return "NULL"
}
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# the clock port above a buffer through buffers alone, or "" where a gate or no port is above it
proc buffer_root {inst} {
  while {1} {
    set input [buffer_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      return ""
    }
    set inst [$driver getInst]
  }
}

# a buffer that clocks no register, gate or partition itself
proc tree_node {inst} {
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return 0
    }
  }
  return 1
}

# clock leaves far from their parent
# A leaf buffer whose input arrives more than 30 ps after its parent's output at SS moves to the
# tree node within 25 um that reaches it nearest to 10 ps after its parent's output, counted as
# that node's arrival and 0.8 ps an um of distance, within 15 ps earlier than that and at least
# 15 ps sooner than now. A node far earlier in the tree, such as a partition's trunk, would
# clock the leaf ahead of its neighbours. The engine's tree hung leaves
# 72 and 42 ps of wire behind one parent across its parking SRAMs, so that the input queue's
# head was clocked 101 ps late and missed hold by 32.8 ps at FF (run 41), which took 101 hold
# buffers in the crowded corner above the SRAMs.
# Returns the number of leaves moved.
proc leaves_nearer_parents {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # leaves: clock buffers that drive no clock buffer, under ungated buffers alone; parents: the
  # tree nodes that drive them. Only tree nodes take a leaf, so that no partition's trunk or
  # register leaf gets more load (the top's first trial moved leaves onto the engine's trunk).
  set leaves {}
  set parents [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_buffer $inst]} continue
    set drives_buffer 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [clock_buffer [$iterm getInst]]} {
        set drives_buffer 1
        break
      }
    }
    if {$drives_buffer} continue
    set input [buffer_input $inst]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} continue
    set root [buffer_root [$driver getInst]]
    if {$root eq ""} continue
    lappend leaves [list $inst $input $driver $root]
    if {[tree_node [$driver getInst]]} {
      dict set parents $driver $root
    }
  }
  set leaves_moved 0
  foreach leaf $leaves {
    lassign $leaf inst input driver root
    set late [expr {[pin_arrival $input] - [pin_arrival $driver]}]
    if {$late <= 30.0} continue
    lassign [iterm_centre $input] x y
    set target [expr {[pin_arrival $driver] + 10.0}]
    set latest [expr {[pin_arrival $input] - 15.0}]
    set best ""
    set best_error 1e9
    dict for {output output_root} $parents {
      if {$output eq $driver || $output_root ne $root} continue
      lassign [iterm_centre $output] px py
      set distance [expr {(abs($px - $x) + abs($py - $y)) / $dbu}]
      if {$distance > 25.0} continue
      set arrival [expr {[pin_arrival $output] + 0.8 * $distance}]
      if {$arrival > $latest || $arrival < $target - 15.0} continue
      if {abs($arrival - $target) < $best_error} {
        set best $output
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    if {$best eq ""} continue
    utl::info FLW 149 "clock leaf [$inst getName] moves from [[$driver getInst] getName] ([format %.1f $late] ps of wire at SS) to [[$best getInst] getName]"
    $input disconnect
    $input connect [$best getNet]
    incr leaves_moved
  }
  return $leaves_moved
}
