# tree nodes whose leaves all moved to nearer parents
source flow/clock_idle.tcl
set idle_buffers [remove_idle_clock_buffers]
utl::info FLW 159 "$idle_buffers clock buffers left without loads removed"
if {$idle_buffers} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/eco_route.spef
  }
}
