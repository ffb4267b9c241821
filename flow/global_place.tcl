source flow/common.tcl
load_stage 5_pdn

# the top's local receiver goes in the south strip, next to its pins: placed freely, its flops
# spread through the channels up to the router strip, and its gated clock trees spanned 200 x 80 um
# (run 37). The fence holds only during global placement. The placer counted the macros' keep-out
# blockages against the fence's free area (GPL-0302, then GPL-0304), so they leave for this step.
if {$level eq "egu"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fence [odb::dbRegion_create $block local_receiver]
  odb::dbBox_create $fence [expr {round($edge_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round($local_fence_east * $dbu)}] [expr {round(($south_strip - $macro_halo) * $dbu)}]
  $fence setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $fence local_receiver]
  foreach inst [$block getInsts] {
    if {[string first {g_receive\[4\]} [$inst getName]] == 0} {
      $group addInst $inst
    }
  }
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}

set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

if {$level eq "egu"} {
  foreach box $keepouts {
    odb::dbBlockage_create $block {*}$box
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $fence
}

# scan chains by location
source flow/scan.tcl
scan_stitch_chains $build/reports/scan_chains.txt

save_stage 6_global_place
