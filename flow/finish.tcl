source flow/common.tcl
set ::clock_tree_built 1
load_stage 15_eco_route

# fill every row, then tie the new supply pins; the filler placer matches each gap's
# threshold-voltage implant (DPL-0050 with LVT fillers alone), so every flavour is offered
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# database and DEF before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted timing, each corner annotated on its own
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

set out $build/reports
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $out/final_setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $out/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
report_clock_skew -setup -scenes ss > $out/final_skew_ss.txt
report_clock_skew -hold -scenes ff > $out/final_skew_ff.txt
report_clock_latency -scenes ss > $out/final_latency_ss.txt

# summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
# the route fix stage fails if any marker is left, so what it removed is the figure here
set handle [open $out/route_fix.txt]
set text [read $handle]
close $handle
if {![regexp -line {^(\d+) supply shapes removed, (\d+) markers left$} $text -> removed_vias markers_left]} {
  utl::error FLW 72 "$out/route_fix.txt: no summary line"
}
# after rounds of routing again, the last round's counts are what was removed and what is left
set rounds [regexp -all -inline -line {^round \d+: (\d+) supply shapes removed in all, (\d+) markers left$} $text]
if {[llength $rounds]} {
  set removed_vias [lindex $rounds end-1]
  set markers_left [lindex $rounds end]
}
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set summary [open $out/final_summary.txt w]
puts $summary [format "setup wns ss    %8.1f ps" [expr {1e12 * [sta::worst_slack_scene $ss max]}]]
puts $summary [format "setup tns ss    %8.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}]]
puts $summary [format "hold wns ff     %8.1f ps" [expr {1e12 * [sta::worst_slack_scene $ff min]}]]
puts $summary [format "hold tns ff     %8.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $ff min]}]]
puts $summary [format "cells           %8d" $cells]
puts $summary [format "cell area       %8.1f um2" $cell_area]
puts $summary [format "route markers   %8d after detailed routing" $markers]
puts $summary [format "supply shapes   %8d removed by the route fix, %d markers left" $removed_vias $markers_left]
close $summary

# GDS: the kit's cells, and at the top the partitions' own GDS, merged into the DEF by the
# platform's layer map. The SRAM macros have no layout in the kit, so their cells stay empty and
# count as black boxes. LEF paths in the layer file count from the DEF's folder, so they are absolute.
set handle [open $platform_dir/KLayout/asap7.lyt]
set tech [read $handle]
close $handle
set lef_entries ""
set partition_lefs {}
set partition_gds {}
foreach partition [partition_names] {
  lappend partition_lefs [file normalize build/$partition/abstract/$partition.lef]
  lappend partition_gds [file normalize build/$partition/final.gds]
}
foreach lef [concat $tech_lef $cell_lefs $macro_lefs $partition_lefs] {
  append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
set handle [open $build/klayout.lyt w]
puts -nonewline $handle $tech
close $handle

set gds_files [concat [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds] $partition_gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def -rd in_files=$gds_files \
  -rd seal_file= -rd layer_map= -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt \
  -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
