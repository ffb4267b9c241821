source flow/common.tcl
load_stage 7_detail_place

# a buffer at every port, so that the block's pins see one known load and drive
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
# bounded effort, so that a path the RTL must fix does not hold the run for hours
repair_timing -setup -repair_tns 20 -max_iterations 3000 -max_utilization 80

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 8_repair
