# usage: LEVEL=egu_bank [DB=build/egu_bank/6_global_place.odb] openroad -exit scripts/check_floorplan.tcl
# Holds a placed database and the flow's settings to the floorplan and scan plan.

set level $::env(LEVEL)
source flow/$level.tcl
if {[info exists ::env(DB)]} {
  set database $::env(DB)
} else {
  set database build/$level/6_global_place.odb
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {ok check detail} {
  global failures
  if {$ok eq "n/a"} {
    puts [format "N/A   %-22s %s" $check $detail]
    return
  }
  if {!$ok} {
    incr failures
  }
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization, cells and macros over the core
set used [expr {($cell_area + $macro_area) / $core_area}]
if {[info exists utilization]} {
  result [expr {abs($used - $utilization) <= $utilization_band}] utilization \
    [format "%.1f%%, target %.0f%% within %.0f points" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_band}]]
} else {
  result n/a utilization [format "%.1f%% of the core with the partitions; the top has no target" [expr {100 * $used}]]
}

# keep-outs: no row within a halo of a macro, and once cells sit in rows, no cell either
set row_bottoms {}
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlaps $keepout [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
      lappend intruders "row [$row getName] at [$macro getName]"
    }
  }
  if {!$legal} continue
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell_box [$inst getBBox]
    if {[overlaps $keepout [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]]} {
      lappend intruders "cell [$inst getName] at [$macro getName]"
    }
  }
}
set subject [expr {$legal ? "rows and cells" : "rows (cells not legalized yet)"}]
result [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $macros] macros, halo $macro_halo um, $subject, [llength $intruders] intrusions [lrange $intruders 0 4]"

# pin sides
switch $level {
  egu_bank {
    set sides {north {in_flit* in_valid* in_credit*} east {out_* done_*} south {clk rst_n spare_* scan_*}}
  }
  egu_engine {
    set sides {west {bank0_* bank1_*} east {bank2_* bank3_*} north {bcast_* cfg_*} south {mem_* clk rst_n spare_* scan_*}}
  }
  egu {
    set sides {north {link* bcast_*} south {local_* mem_* clk rst_n} west {ring_* scan_*}}
  }
}
proc side_of {box} {
  global die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}
set misplaced {}
set layers_used {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set want $side
      }
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set side [side_of $box]
  dict incr layers_used $side,[[$box getTechLayer] getName]
  if {$side ne $want} {
    lappend misplaced "$name on $side, planned $want"
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" "$pins pins, [llength $misplaced] off plan [lrange $misplaced 0 4]"

# the bank's ingress edge on M3 alone, which stays on its tracks in the mirrored banks
if {$level eq "egu_bank"} {
  set m3 [expr {[dict exists $layers_used north,M3] ? [dict get $layers_used north,M3] : 0}]
  result [expr {$m3 == 890}] "ingress layers" "north edge $m3 of 890 pins on M3"
}

# the top's clock pin at the middle of the south edge
if {$level eq "egu"} {
  set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([um [$box xMin]] + [um [$box xMax]]) / 2 - [um [$die xMax]] / 2)}]
  result [expr {$offset < 5}] "clock pin" [format "%.1f um from the middle of the south edge" $offset]
}

# macro orientation and place
set wrong {}
switch $level {
  egu_bank {
    foreach macro $macros {
      if {[$macro getOrient] ne "MY" || [[$macro getBBox] xMin] != [$core xMin]} {
        lappend wrong "[$macro getName] [$macro getOrient] at x [um [[$macro getBBox] xMin]]"
      }
    }
    set detail "[llength $macros] SRAMs MY on the west core edge, pins east"
  }
  egu_engine {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    if {[[lindex $ordered 0] getOrient] ne "R0" || [[lindex $ordered 1] getOrient] ne "MY"} {
      lappend wrong "west [[lindex $ordered 0] getOrient], east [[lindex $ordered 1] getOrient]"
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    if {abs([[[lindex $ordered 0] getBBox] xMax] - $middle) > $dbu} {
      lappend wrong "pair off the middle"
    }
    set detail "[llength $macros] SRAMs back to back at the middle, west R0 and east MY"
  }
  egu {
    # banks by their index, then west to east: bank 0, bank 1, engine, bank 2, bank 3
    set banks {}
    foreach macro $macros {
      switch [[$macro getMaster] getName] {
        egu_bank { lappend banks [$macro getName] }
        egu_engine { set engine [$macro getName] }
      }
    }
    set banks [lsort -dictionary $banks]
    set expect [dict create [lindex $banks 0] R0 [lindex $banks 1] R0 $engine R0 [lindex $banks 2] MY [lindex $banks 3] MY]
    set order {}
    foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
      lappend order [$macro getName]
      if {[dict get $expect [$macro getName]] ne [$macro getOrient]} {
        lappend wrong "[$macro getName] [$macro getOrient]"
      }
    }
    if {$order ne [dict keys $expect]} {
      lappend wrong "order $order"
    }
    set detail "partitions west to east [join $order {, }]"
  }
}
result [expr {[llength $wrong] == 0}] "macro orientation" "$detail [join $wrong {; }]"

# scan chains, traced from scan_in to scan_out through the flops' scan inputs
if {!$scan_stitched} {
  result n/a "scan chains" "not stitched yet; $scan_chains chains are planned"
} else {
  set complete 0
  for {set k 0} {$k < $scan_chains} {incr k} {
    set in [$block findBTerm "scan_in\[$k\]"]
    set out [$block findBTerm "scan_out\[$k\]"]
    if {$in eq "NULL" || $out eq "NULL"} continue
    set net [$in getNet]
    set length 0
    while {$net ne "NULL" && $length < 100000} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$net ne "NULL" && [$out getNet] eq $net} {
      incr complete
    }
  }
  result [expr {$complete == $scan_chains}] "scan chains" "$complete of $scan_chains chains run from scan_in to scan_out"
}

# routing layers: the plan's range, no signal pin above it, and the grid no higher than planned
set plan [expr {$level eq "egu" ? "M2 M7 M9" : "M2 M5 M5"}]
set signal_top [[$tech findLayer $max_layer] getRoutingLevel]
set supply_top [[$tech findLayer $max_supply_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      if {[$layer getRoutingLevel] > $limit} {
        lappend above "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
set above [lsort -unique $above]
result [expr {"$min_layer $max_layer $max_supply_layer" eq $plan && [llength $above] == 0}] "routing layers" \
  "signals $min_layer to $max_layer, grid to $max_supply_layer, plan [lindex $plan 0] to [lindex $plan 1] and [lindex $plan 2], [llength $above] shapes above [lrange $above 0 3]"

if {$failures} {
  utl::error FLW 20 "$failures floorplan checks failed on $database"
}
puts "floorplan checks passed on $database"
