source flow/common.tcl
load_stage 5_pdn

set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

save_stage 6_global_place
