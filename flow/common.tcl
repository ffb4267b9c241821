source flow/platform.tcl

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
source flow/$level.tcl

set_thread_count $::env(NUM_THREADS)
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
file mkdir $build/reports

proc read_libraries {} {
  global corners macro_libs build level platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach partition [partition_names] {
      read_liberty -corner $corner build/$partition/abstract/${partition}_$corner.lib
    }
  }
}

proc partition_names {} {
  global level
  if {$level eq "egu"} {
    return {egu_bank egu_engine}
  }
  return {}
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach partition [partition_names] {
    read_lef build/$partition/abstract/$partition.lef
  }
}

# any warning while the SDC is read, such as a name that matches nothing, is an error
proc read_constraints {{mode func}} {
  global level build
  utl::teeStringBegin
  read_sdc constraints/$level.$mode.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*WARNING.*$} $messages line]} {
    utl::error FLW 1 "constraints/$level.$mode.sdc: $line"
  }
}

proc set_parasitics {} {
  global platform_dir min_layer max_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

proc load_stage {name} {
  global build dont_use_cells
  read_libraries
  read_db $build/$name.odb
  read_constraints
  set_parasitics
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}
