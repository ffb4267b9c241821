source flow/common.tcl

# one corner a session, and no port drivers, so that each view keeps its own corner's arcs and
# the clock pin its own insertion delay
set ::block_views 1
set ::clock_tree_built 1
set corner [lindex $corners 0]
read_libraries
read_db $build/final.odb
read_spef -corner $corner $build/final.spef
read_constraints

file mkdir $build/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $build/abstract/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
