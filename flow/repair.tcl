source flow/common.tcl
load_stage 7_detail_place

# a level may bound the wire that one driver takes before repair puts a repeater on it
# (max_wire_length in flow/LEVEL.tcl, in um)
set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]

# a buffer at every port, so that the block's pins see one known load and drive; scan_en is
# held by case analysis in both modes, which keeps buffer_ports and repair_design off its
# fan-out to every scan flop, so the case is lifted for them
unset_case_analysis [get_ports scan_en]
# the partitions' views give their input pins no slew limit, so at the top the streams that the
# router sends along the die to all four banks stayed unbuffered (send_flit[29]: 1.6 ns of slew at
# bank 3 on the placement estimate, run 27): the kit's 320 ps limit holds on every pin of the top
if {$level eq "egu"} {
  set_max_transition 320 [current_design]
}
buffer_ports -inputs -outputs
estimate_parasitics -placement
# slew margin: 15 bank and 8 engine pins passed the placement's repair and exceeded the kit's
# 320 ps only with extracted parasitics (run 38, up to 375 ps)
repair_design -slew_margin 20 -cap_margin 10 {*}$wire_limit
set_case_analysis 0 [get_ports scan_en]
# bounded effort, so that a path the RTL must fix does not hold the run for hours
repair_timing -setup -repair_tns 20 -max_iterations 3000 -max_utilization 80

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 8_repair
