source flow/common.tcl
set ::clock_tree_built 1
load_stage 11_global_route

# the layer range is the one that set_routing_layers gave global routing; the bank's run 25 was at
# 3 markers from the 28th iteration to the 43rd, so the router stops after the 30th and the markers
# left are the next stage's
# M5 is closed 0.4 um deep along each macro edge that carries signal pins while the router runs,
# so that no wire drops a via to M4 inside a macro beside its pins: in the engine's run 36 the
# router left such a via 0.17 um inside a parking SRAM's east edge, a short with the SRAM's VDD
# bar, and routing that net again drew it again (runs/36_partitions_rebuilt.rst). The pins are
# on M4 and are reached on M4 from outside the macro.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set depth [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set gaps [list [expr {[$pin xMin] - [$box xMin]}] [expr {[$box xMax] - [$pin xMax]}] \
      [expr {[$pin yMin] - [$box yMin]}] [expr {[$box yMax] - [$pin yMax]}]]
    lappend edges [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  }
  foreach edge [lsort -unique $edges] {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch $edge {
      0 { set x1 [expr {$x0 + $depth}] }
      1 { set x0 [expr {$x1 - $depth}] }
      2 { set y1 [expr {$y0 + $depth}] }
      3 { set y0 [expr {$y1 - $depth}] }
    }
    lappend strips [odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1]
  }
}
puts "detail route: [llength $strips] M5 strips along macro pin edges"

detailed_route -droute_end_iter 30 -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

check_antennas -report_file $build/reports/route_antennas.txt
report_design_area

save_stage 12_detail_route
