source flow/common.tcl
set ::clock_tree_built 1

# ECO on the routed database: threshold-voltage swaps for slew, setup, then hold. A swap keeps the
# cell's footprint and pins, so every routed wire stands and the router is not run again; a trial
# that inserted buffers and routed again (run 25) made the router take every net anew and was
# stopped.
#
# The swaps are made here rather than by repair_timing: on this database the resizer's swaps went
# through the global router's callbacks and stopped the run (signal 11 in
# grt::GlobalRouter::addDirtyNet), and each swap would have put an estimate in place of the
# extracted parasitics of the nets it touched.
#
# The extraction runs in a session of its own (ECO_STEP=extract), which writes the SPEF and
# nothing else: extraction drops the router's patches from the database, and a database saved
# after it (run 35's first ECO on the bank) lost 7 M2 patches, which sign-off's LVS then missed
# in the GDS.
if {![info exists ::env(ECO_STEP)]} {
  exec env ECO_STEP=extract openroad -no_init -exit -threads $::env(NUM_THREADS) flow/eco.tcl \
    >@ stdout 2>@ stderr
}
read_libraries
read_db $build/13_route_fix.odb
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco.spef
  exit
}
read_constraints
set_dont_use $dont_use_cells

# the extracted parasitics, each corner annotated on its own, as in the finish stage
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
proc eco_slacks {} {
  global ss ff
  return [list [expr {1e12 * [sta::worst_slack_scene $ss max]}] \
               [expr {1e9 * [sta::total_negative_slack_scene_cmd $ss max]}] \
               [expr {1e12 * [sta::worst_slack_scene $ff min]}] \
               [expr {1e9 * [sta::total_negative_slack_scene_cmd $ff min]}]]
}
proc eco_format {slacks} {
  return [format "setup %.1f ps (TNS %.2f ns) at SS, hold %.1f ps (TNS %.2f ns) at FF" {*}$slacks]
}

# the cell that a swap for speed takes: SLVT of the same footprint; clock gates stay
proc faster_cell {master} {
  if {[string match ICG* $master] || ![regsub {_(L|R)$} $master {_SL} faster]} {
    return ""
  }
  return $faster
}

# swaps the cells of the given output pins to the cells that retarget names, except where the
# pin has less than margin of slack_property (the other check's slack); returns the swaps and
# the refusals
proc swap_pins {pins retarget slack_property margin} {
  set chosen {}
  set held 0
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    set target [$retarget [get_property $inst ref_name]]
    if {$target eq ""} continue
    set cell [lindex [get_lib_cells -quiet */$target] 0]
    if {$cell eq ""} continue
    if {[get_property $pin $slack_property] < $margin} {
      incr held
      continue
    }
    lappend chosen [list $inst $cell]
  }
  foreach entry $chosen {
    replace_cell {*}$entry
  }
  return [list [llength $chosen] $held]
}

# slew first: the driver of a net with a pin over the slew limit (the kit's 320 ps, met on the
# routed estimate and missed with extracted parasitics: 139 pins at SS on the bank's run 36, 70
# on the engine's, 48 on the top's run 37) goes to the SLVT cell of the same footprint, when its
# output keeps the hold margin below; a probe on the bank's run-36 database took it from 139 pins
# to 15 with 29 swaps. Clock nets are left alone: their tree is balanced as it stands.
set before [eco_slacks]
utl::info FLW 90 "before the ECO: [eco_format $before]"
set hold_margin 20.0
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
      utl::error FLW 94 "slew report: unparsed line: $line"
    }
  }
  return $pins
}
set violators [slew_violators]
set slew_before [llength $violators]
set drivers [dict create]
foreach name $violators {
  # a pin, or a port of the level
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    utl::error FLW 97 "slew report names $name, neither a pin nor a port"
  }
  set net [get_nets -of_objects $object]
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name $driver] $driver
  }
}
lassign [swap_pins [dict values $drivers] faster_cell slack_min $hold_margin] slew_swaps slew_held
utl::info FLW 95 "ECO slew: $slew_before pins over the limit, $slew_swaps drivers to SLVT, $slew_held refusals for hold"

# passes of swaps on the failing paths of one kind (max for setup, min for hold): the output
# pins of the failing paths first, since a swap invalidates the paths found; then the swaps of
# the pass, chosen on the other check's slacks before any of them (a query after each swap timed
# the design again, and a pass on the bank had not ended after ten minutes). retarget gives the
# cell to swap to, or nothing; a cell whose output has less than margin of slack on the other
# check (slack_property) is held. Returns the swaps and the refusals.
proc vt_passes {delay group_count max_passes retarget slack_property margin message} {
  set swaps 0
  set held 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay $delay -group_path_count $group_count \
                 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    set outputs [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          dict set outputs [get_full_name $pin] $pin
        }
      }
    }
    lassign [swap_pins [dict values $outputs] $retarget $slack_property $margin] count refused
    incr swaps $count
    incr held $refused
    utl::info FLW 91 "ECO $message pass $pass: [llength $paths] failing endpoints, $count cells swapped"
    if {$count == 0} {
      break
    }
  }
  return [list $swaps $held]
}

# a cell on a failing setup path goes to the SLVT cell of the same footprint when every path
# through its output keeps the hold margin; the scan flops, kept out of synthesis and
# repair, may take their own SLVT flavour. Clock gates are left alone.
lassign [vt_passes max 1000 20 faster_cell slack_min $hold_margin "setup"] swaps held

# then hold: a cell on a failing hold path goes to the next slower threshold voltage of the same
# footprint (SLVT to LVT, LVT to RVT) when every path through its output keeps this much setup
# slack at SS. The bank's run 36 ended at -5.4 ps at 14 endpoints and the top's run 37 at -89.9
# ps at 2,002 endpoints (TNS -33.76 ns), most of them a few picoseconds short on paths through the
# hold buffers of the clock-tree stage. Clock gates and the partitions are left alone; a path's
# points start at its launching register, so no clock-tree cell is among them. (Asking each pin's
# is_clock property between the slack queries stopped the top's trial, signal 11 in
# sta::Properties::getProperty.) The swaps for slew and setup each kept 20 ps of hold slack at
# the pin they changed, so this pass meets them only where later swaps took that margin away.
proc slower_cell {master} {
  if {[string match ICG* $master]} {
    return ""
  }
  if {[regsub {_L$} $master {_R} slower] || [regsub {_SL$} $master {_L} slower]} {
    return $slower
  }
  return ""
}
set setup_margin 25.0
lassign [vt_passes min 5000 10 slower_cell slack_max $setup_margin "hold"] hold_swaps hold_held

# the figures after the swaps from the parasitics annotated again: on the bank, the session's
# incremental timing reported -1,276 ps after the last pass, where a fresh session on the saved
# database and a new extraction gave +0.9 ps
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set after [eco_slacks]
utl::info FLW 92 "after the ECO: [eco_format $after]"
set slew_after [llength [slew_violators]]
utl::info FLW 96 "after the ECO: $slew_after pins over the slew limit"

set report [open $build/reports/eco.txt w]
puts $report "$swaps cells swapped to SLVT; $held refusals for hold over all passes"
puts $report "$hold_swaps cells swapped to a slower threshold voltage for hold; $hold_held refusals for setup over all passes"
puts $report "$slew_swaps drivers swapped to SLVT for slew; $slew_held refusals for hold"
puts $report "before: [eco_format $before], $slew_before pins over the slew limit"
puts $report "after:  [eco_format $after], $slew_after pins over the slew limit"
close $report

file delete $build/eco.spef
save_stage 14_eco
