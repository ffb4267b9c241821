source flow/common.tcl
set ::clock_tree_built 1

# ECO on the routed database: threshold-voltage swaps for setup. A swap keeps the cell's footprint
# and pins, so every routed wire stands and the router is not run again; a trial that inserted
# buffers and routed again (run 25) made the router take every net anew and was stopped.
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

# a cell on a failing setup path goes to the SLVT cell of the same footprint when every path
# through its output keeps this much hold slack; the scan flops, kept out of synthesis and
# repair, may take their own SLVT flavour. Clock gates are left alone.
set hold_margin 20.0
set before [eco_slacks]
utl::info FLW 90 "before the ECO: [eco_format $before]"
set swaps 0
set held 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max 0 -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  # the output pins of the failing paths first: a swap invalidates the paths found
  set outputs [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] $pin
      }
    }
  }
  # then the swaps of the pass, chosen on the hold slacks before any of them: a query after each
  # swap timed the design again, and a pass on the bank had not ended after ten minutes
  set chosen {}
  foreach pin [dict values $outputs] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || ![regsub {_(L|R)$} $master {_SL} faster]} continue
    set cell [lindex [get_lib_cells -quiet */$faster] 0]
    if {$cell eq ""} continue
    if {[get_property $pin slack_min] < $hold_margin} {
      incr held
      continue
    }
    lappend chosen [list $inst $cell]
  }
  foreach entry $chosen {
    replace_cell {*}$entry
  }
  set count [llength $chosen]
  incr swaps $count
  utl::info FLW 91 "ECO pass $pass: [llength $paths] failing endpoints, $count cells to SLVT"
  if {$count == 0} {
    break
  }
}
# the figures after the swaps from the parasitics annotated again: on the bank, the session's
# incremental timing reported -1,276 ps after the last pass, where a fresh session on the saved
# database and a new extraction gave +0.9 ps
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set after [eco_slacks]
utl::info FLW 92 "after the ECO: [eco_format $after]"

set report [open $build/reports/eco.txt w]
puts $report "$swaps cells swapped to SLVT; $held refusals for hold over all passes"
puts $report "before: [eco_format $before]"
puts $report "after:  [eco_format $after]"
close $report

file delete $build/eco.spef
save_stage 14_eco
