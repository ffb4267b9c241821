source flow/common.tcl

# one corner a session, and no port drivers, so that each view keeps its own corner's arcs
set ::block_views 1
load_stage 8_repair
estimate_parasitics -placement

set corner [lindex $corners 0]
file mkdir $build/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $build/abstract/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
