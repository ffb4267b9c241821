# changes on a routed database: extraction, the nets that changed, incremental routing

# extraction drops the router's patches from the database in memory, so it runs in a session of
# its own that writes the SPEF and nothing else (run 35's first ECO on the bank lost 7 M2 patches
# from a database saved after it)
proc extract_spef {odb spef} {
  exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit -threads $::env(NUM_THREADS) \
    flow/extract.tcl >@ stdout 2>@ stderr
}

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# every signal net's pins by name
proc pin_snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# a master without its threshold-voltage suffix: cells of one family share footprint and pins
proc vt_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}

# signal nets whose pins changed since pins_before, and the nets of every cell that moved or
# changed master since masters_before and locations; a swap within the same footprint in place
# keeps its wires when vt_swaps_stay is set
proc changed_nets {pins_before masters_before locations {vt_swaps_stay 0}} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set names $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
      set before [dict get $masters_before $name]
      if {$before eq $master} continue
      if {$vt_swaps_stay && [vt_family $before] eq [vt_family $master]} continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set names [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $names]
}

# each macro edge that carries signal pins, as {xMin yMin xMax yMax edge} with the macro's box
# and the edge 0 west, 1 east, 2 south, 3 north
proc macro_pin_edges {} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set gaps [list [expr {[$pin xMin] - [$box xMin]}] [expr {[$box xMax] - [$pin xMax]}] \
        [expr {[$pin yMin] - [$box yMin]}] [expr {[$box yMax] - [$pin yMax]}]]
      lappend sides [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    }
    foreach side [lsort -unique $sides] {
      lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
    }
  }
  return $edges
}

# the box depth (database units) deep along an edge of macro_pin_edges, inside the macro where
# depth is positive and outside it where negative
proc edge_box {edge depth} {
  lassign $edge x0 y0 x1 y1 side
  switch $side {
    0 { return [list [expr {min($x0, $x0 + $depth)}] $y0 [expr {max($x0, $x0 + $depth)}] $y1] }
    1 { return [list [expr {min($x1, $x1 - $depth)}] $y0 [expr {max($x1, $x1 - $depth)}] $y1] }
    2 { return [list $x0 [expr {min($y0, $y0 + $depth)}] $x1 [expr {max($y0, $y0 + $depth)}]] }
    3 { return [list $x0 [expr {min($y1, $y1 - $depth)}] $x1 [expr {max($y1, $y1 - $depth)}]] }
  }
}

# M5 closed 0.4 um deep along each macro edge with signal pins, as in the detailed routing stage
# (flow/detail_route.tcl); returns the obstructions
proc macro_pin_strips {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set depth [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
  set strips {}
  foreach edge [macro_pin_edges] {
    lappend strips [odb::dbObstruction_create $block $m5 {*}[edge_box $edge $depth]]
  }
  return $strips
}

# hard placement blockages width um wide outside each macro edge with signal pins, for a
# legalisation of new cells; returns the blockages
proc macro_pin_bands {width} {
  set block [ord::get_db_block]
  set depth [expr {-round($width * [$block getDbUnitsPerMicron])}]
  set bands {}
  foreach edge [macro_pin_edges] {
    lappend bands [odb::dbBlockage_create $block {*}[edge_box $edge $depth]]
  }
  return $bands
}

# the instances of a list whose box reaches into a band of macro_pin_bands
proc in_pin_bands {insts width} {
  set depth [expr {-round($width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set boxes [lmap edge [macro_pin_edges] {edge_box $edge $depth}]
  set inside {}
  foreach inst $insts {
    set box [$inst getBBox]
    foreach band $boxes {
      lassign $band x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend inside $inst
        break
      }
    }
  }
  return $inside
}

proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $markers
}

# signal nets of the pins that the router's DRT-1231 lines name (a pin without an access point)
proc access_point_nets {log} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
    foreach token [regexp -all -inline {[^\s(),']+} $line] {
      set token [string trimright $token .:]
      set net "NULL"
      if {[regexp {^(.+)/([^/]+)$} $token -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        set net [$block findNet $token]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# signal nets that the markers of a router's report name
proc marker_nets {path} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  return [dict values $nets]
}

# signal nets of the cells within margin um of each marker of a router's report, clock nets aside
proc marker_area_nets {path margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
      expr {round($value * $dbu)}
    }]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
      }
      break
    }
  }
  return [dict values $nets]
}

# the named nets lose their wires and are routed again, globally inside the router's incremental
# window and then in detail. The edits were made before the window opened, so each net has one
# pin taken off and put back inside it, which tells the global router to route that net again.
# When the detailed router stops on a pin without an access point (DRT-1231) on nets that were
# not touched, those nets lose their wires too and the router runs again, up to eight times; on
# any other stop every signal net loses its wires, keeping its guides. The engine stopped twice
# in run 41, and after the full route that a second stop then brought it was left at 149 markers
# after 30 iterations.
# Returns a dict: destroyed (nets whose wires went), remade (new nets made again inside the
# window), added (nets taken on after a stop), full_route (every net routed again), markers.
proc route_again {names route_report congestion_report} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set destroyed 0
  set remade 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    # a net made before the window opened has no guides, and the global router leaves it out
    # (the engine's 135 new nets stayed open in the first trial): its pins move to a net made
    # inside the window, which then takes its name
    if {![llength [$net getGuides]] && ![llength [$net getBTerms]] && [llength [$net getITerms]] > 1} {
      set fresh [odb::dbNet_create $block "eco_remade_net[incr remade]"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
      }
      odb::dbNet_destroy $net
      $fresh rename $name
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report

  set strips [macro_pin_strips]
  set added 0
  set full_route 0
  set rounds 0
  set marked 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 30 -output_drc $route_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      # markers that the router's iterations no longer move: the nets they name lose their wires
      # and it runs again, then also the nets of every cell within 2 um and 4 um of a marker.
      # Routed again alone, the named nets of run 42's engine met the same fixed neighbours and
      # stayed at 51 markers through two rounds.
      set stuck [marker_nets $route_report]
      if {$rounds >= 3 || $full_route || ![llength $stuck]} break
      incr rounds
      if {$rounds > 1} {
        set named [dict create]
        foreach net [concat $stuck [marker_area_nets $route_report [expr {2.0 * ($rounds - 1)}]]] {
          dict set named [$net getName] $net
        }
        set stuck [dict values $named]
      }
      utl::warn FLW 132 "[count_markers $route_report] routing markers left; [llength $stuck] signal nets at them lose their wires (round $rounds)"
      foreach net $stuck {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr marked
        }
      }
      continue
    }
    if {$full_route} {
      utl::error FLW 130 "detailed routing stopped again after every net was routed anew: $message"
    }
    set stranded [access_point_nets $log]
    if {$attempt <= 8 && [llength $stranded]} {
      utl::warn FLW 131 "detailed routing stopped ($message); [llength $stranded] nets named by DRT-1231 lose their wires as well"
      foreach net $stranded {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr added
        }
      }
    } else {
      utl::warn FLW 128 "detailed routing stopped ($message); every signal net is routed again"
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
      }
      set full_route 1
    }
  }
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
  return [dict create destroyed $destroyed remade $remade added $added full_route $full_route \
    rounds $rounds marked $marked markers [count_markers $route_report]]
}
