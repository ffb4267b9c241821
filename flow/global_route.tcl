source flow/common.tcl
set ::clock_tree_built 1
load_stage 10_cts

# a level may bound the wire that one driver takes before repair puts a repeater on it
# (max_wire_length in flow/LEVEL.tcl, in um)
set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]

pin_access
# the top's first route was still in its overflow passes after 20 minutes: a bounded number of
# passes is taken, and the overflow that remains is reported here and in the congestion report
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair against the routed parasitics; only the nets that moved are routed again
# scan_en is held by case analysis in both modes, so neither buffer_ports nor repair_design
# would buffer its fan-out to the clock gates: the case is lifted for this repair
unset_case_analysis [get_ports scan_en]
if {$level eq "egu"} {
  # the partitions' views give their input pins no slew limit, so the streams that the router
  # sends along the die to all four banks stayed unbuffered: send_flit[29] reached bank 3 with
  # 3.6 ns of slew and 1.2 ns of wire delay on the routed estimate (run 27). The kit's limit of
  # 320 ps holds on every pin of the top here.
  set_max_transition 320 [current_design]
  # the top's incremental route after this repair had not ended after 40 minutes (run 27), where
  # its first full route took about ten: the top is routed again in full, with bounded passes
  repair_design -slew_margin 20 -cap_margin 10 {*}$wire_limit
  set_case_analysis 0 [get_ports scan_en]
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $build/reports/congestion_repair_design.rpt
} else {
  repair_design -slew_margin 20 -cap_margin 10 {*}$wire_limit
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
}

estimate_parasitics -global_routing
repair_timing -setup -max_utilization 80
# hold again on the routed estimate, where the top's gated flops were clocked about 100 ps later
# than on the placement's (run 38). With clock leaves up to 142 um wide the top's repair here had
# not ended its first pass after 70 minutes (run 30); the leaves and their parents now follow
# their sinks. What the repair leaves (RSZ-0060, RSZ-0064) is reported, and the stage goes on.
# The margin is 10 ps: with 5 ps the bank's boundary inputs still missed by 2.1 ps at FF on the
# extracted routing (in_flit1[32] into its port queue's arrival register, run 39a). The bank keeps
# 5 ps, because its 912 hold buffers at 10 ps left detailed routing at 467 markers after 18
# iterations and 70 minutes, where 62 buffers at 5 ps routed clean in 25 (run 39).
set hold_margin [expr {$level eq "egu_bank" ? 5 : 10}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 80} message]} {
  utl::warn FLW 51 "hold repair stopped: $message"
}
# the case on scan_en is lifted again: held, it kept this repair off the test enables of the clock
# gate copies, which the bank's sign-off found at up to 430 ps of slew (47 gates on one net, run 39)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10 {*}$wire_limit
set_case_analysis 0 [get_ports scan_en]
detailed_placement
# after the timing repair the bank's north edge held hundreds of new buffers, and the router's
# overflow passes there had not ended after 55 minutes (incremental) or 8 (full), where the
# first full route took about a minute: a bounded number of passes is taken, and the detailed
# router clears what overflow remains
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose

# the kit's technology LEF has no antenna rules, so there is nothing to repair
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route_electrical.txt

save_stage 11_global_route
