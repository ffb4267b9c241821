source flow/common.tcl
load_stage 5_pdn

set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

# scan chains by location
source flow/scan.tcl
scan_stitch_chains $build/reports/scan_chains.txt

save_stage 6_global_place
