source flow/common.tcl

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $level
read_constraints

# scan flops, before the die is sized
source flow/scan.tcl
scan_swap_flops

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# partitions: fixed height, width from the area at the starting utilization;
# the top: partitions, channels and strips as planned
if {$level eq "egu"} {
  set bank_master [$db findMaster egu_bank]
  set engine_master [$db findMaster egu_engine]
  set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
  set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
  set partition_height [expr {double([$bank_master getHeight]) / $dbu}]
  set die_width [expr {2 * $edge_margin + 4 * $bank_width + $engine_width + 4 * $channel}]
  set die_height [expr {$south_strip + $partition_height + $router_strip}]
} else {
  set core_height [expr {$die_height - 2 * $core_margin}]
  set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
  set die_width [snap_up [expr {$core_width + 2 * $core_margin}] $width_grid]
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "die %s x %s um, core %.1f um2, start utilization %.1f%%" \
  $die_width $die_height $core_um2 [expr {100 * ($cell_area + $macro_area) / $core_um2}]]
close $report

save_stage 2_floorplan
