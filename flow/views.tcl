source flow/common.tcl

# the level's final database is read where its build left it, and only the views folder is written
set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

# a revision's copy rebuilds the bank and the top only, so make names each partition's
# abstract folder
proc read_view_libraries {} {
  global corners macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach partition [partition_names] {
      read_liberty -corner $corner [dict get $::env(VIEWS_ABSTRACTS) $partition]/${partition}_$corner.lib
    }
  }
}

# The top's constraints drive every input port, its clocks too, and write_timing_model would add
# that cell to every arc and to the clock pins' insertion delay. A timing view therefore reads
# them with set_driving_cell ignored, as the partitions' constraints read under block_views.
proc read_constraints_undriven {} {
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_constraints
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}

switch $view {
  liberty {
    # one corner a session, as the partitions' abstracts are written
    set ::block_views 1
    set ::clock_tree_built 1
    set corner [lindex $corners 0]
    read_view_libraries
    read_db $source/final.odb
    read_spef -corner $corner $source/final.spef
    read_constraints_undriven
    write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
  }
  abstract {
    read_db $source/final.odb
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
  }
  constraints {
    # the level's constraints as the flow reads them, with the extraction on every corner
    set ::clock_tree_built 1
    set mode $::env(MODE)
    read_view_libraries
    read_db $source/final.odb
    foreach corner $corners {
      read_spef -corner $corner $source/final.spef
    }
    read_constraints $mode
    write_sdc -no_timestamp $views/${level}_$mode.sdc
  }
  default {
    utl::error FLW 98 "VIEW is $view, not liberty, abstract or constraints"
  }
}
