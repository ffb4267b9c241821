source flow/common.tcl
set ::clock_tree_built 1
load_stage 11_global_route

# the layer range is the one that set_routing_layers gave global routing; the bank's run 25 was at
# 3 markers from the 28th iteration to the 43rd, so the router stops after the 30th and the markers
# left are the next stage's
detailed_route -droute_end_iter 30 -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build/reports/route_antennas.txt
report_design_area

save_stage 12_detail_route
