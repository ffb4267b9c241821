source flow/common.tcl
load_stage 8_repair
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $build/reports

# timing: setup at SS, hold at FF
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $out/setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $out/hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# cells by threshold voltage and area
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
report_cell_usage -file $out/cell_usage.txt

set summary [open $out/summary.txt w]
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
puts $summary [format "setup wns ss    %8.1f ps" [expr {1e12 * [sta::worst_slack_scene $ss max]}]]
puts $summary [format "setup tns ss    %8.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}]]
puts $summary [format "hold wns ff     %8.1f ps" [expr {1e12 * [sta::worst_slack_scene $ff min]}]]
puts $summary [format "hold tns ff     %8.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $ff min]}]]
puts $summary [format "cells           %8d" $cells]
puts $summary [format "slvt cells      %8.1f %%" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "cell area       %8.1f um2" $cell_area]
puts $summary [format "macro area      %8.1f um2" $macro_area]
puts $summary [format "core area       %8.1f um2" $core_area]
puts $summary [format "utilization     %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $out/summary.txt]
