source flow/common.tcl
load_stage 6_global_place

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_detail_place
