source flow/common.tcl
load_stage 8_repair

# SRAM clock gates
# each SRAM clock pin hangs behind its own clock gate, which the tree builder would put on the
# macro tree and clock about 150 ps ahead of the flops: the gates leave the root net for the build
# and join a leaf of the register tree after it. An ICGx1 would drive the macro's clock pin at
# about 390 ps of slew, so the gates take the x4 size.
set db [ord::get_db]
set block [ord::get_db_block]
set sram_gates {}
foreach pin [get_pins -hierarchical */u_macro/*clk] {
  set gate [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
  [$gate findITerm CLK] disconnect
  lappend sram_gates $gate
}

# clock gates cloned by location (flow/clock_leaves.tcl); at the top each gate's 128 to 177 sinks
# lie along a strip, and without copies its own tree put the top's flops at 606 ps against the
# partitions' 525 ps, and hold repair stopped at the buffer limit (7,024 buffers, -92 ps)
source flow/clock_leaves.tcl
gates_clone $sram_gates

# the top's partition clock pins get a trunk of their own (flow/clock_trunk.tcl)
if {$level eq "egu"} {
  source flow/clock_trunk.tcl
  trunk_detach_partitions
}

# clock tree
# no non-default rule on the trunk, because repair_timing on such a tree has stopped with ODB-0445
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# up through the tree's buffers to the clock port, never through a gate
proc on_register_tree {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return [llength [$net getBTerms]]
}

# each SRAM gate two levels above the leaf net of the nearest flop that the register tree clocks:
# on the leaf itself, the gate's delay put the macro pins about 90 ps behind the mean arrival, and
# one level above still about 70 ps (engine, 449.8 ps against a mean of about 380 ps at SS)
set flops {}
foreach inst [$block getInsts] {
  if {[string match {[DS][FD]F*} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach gate $sram_gates {
  lassign [$gate getLocation] x y
  set ranked {}
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set leaf [[[lindex $entry 1] findITerm CLK] getNet]
    foreach step {1 2} {
      set driver [$leaf getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set leaf [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {[on_register_tree $leaf]} {
      [$gate findITerm CLK] connect $leaf
      puts "[$gate getName] on [$leaf getName]"
      break
    }
  }
}

# each tree's sinks dealt again among its own leaves
leaves_regroup

if {$level eq "egu"} {
  source flow/clock_top.tcl
  top_parents_recentre
  set ::clock_tree_built 1
  read_constraints
  top_leaves_balance
  trunk_build
  trunk_equalize
  trunk_balance
}

# tree and repair cells are legalized without the placement's one-site padding, which left no
# room for the bank's hold buffers
set_placement_padding -global -left 0 -right 0
detailed_placement

# shift links leaf by leaf: on a trial of the scan bank, hold endpoints below 5 ps fell from
# 4,317 (3,151 of them SI pins) to 1,689 (539)
source flow/scan.tcl
source flow/scan_reorder.tcl
scan_reorder_by_leaf

# port budgets move to the mean clock arrival once the tree exists
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# a leaf far behind its parent moves to a nearer tree node before hold is repaired (flow/
# clock_moves.tcl): left to the ECO stage with routing, the engine's leaf across its parking SRAMs
# took 101 hold buffers in the corner above them before routing, and its routed ECO rounds ended
# at markers around them (runs 41 to 43)
source flow/clock_moves.tcl
if {[leaves_nearer_parents]} {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min

# setup, then hold with a margin for flat timing at the top, where a block's hold read 4 to 6 ps
# worse than alone
repair_timing -setup -max_utilization 80
# the top's first tree missed hold by up to 129 ps, and its repair stopped at the buffer limit
# (RSZ-0060): what remains is reported, and the stage goes on
if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 80} message]} {
  utl::warn FLW 51 "hold repair stopped: $message"
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup -scenes ss > $build/reports/cts_skew_ss.txt
report_clock_skew -hold -scenes ff > $build/reports/cts_skew_ff.txt
report_clock_latency -scenes ss > $build/reports/cts_latency_ss.txt

save_stage 10_cts
