# flat timing of every level in one sta session at one corner; run by flat_timing.py

source flow/platform.tcl
sta::suppress_msg_id 1212

set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_engine}
file mkdir $out

# libraries and netlists
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design egu

# a partition without its netlist would link as a black box and hide its paths
foreach name $partitions {
  set cell [get_cells $name]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    error "$name is not linked to a netlist"
  }
}

# parasitics, a partition's under its instance path; the divider follows each file
proc read_parasitics {} {
  foreach entry $::env(CHECK_PARASITICS) {
    lassign $entry spef instance
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
    sta::set_path_divider /
  }
}
read_parasitics

# the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/egu.func.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# the SRAMs have a typical view only; their doubled derate stands in the partitions' constraints,
# which this session does not read
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
sta::set_recovery_removal_checks_enabled 1

# set_load in the SDC reaches the reduced nets only once the parasitics are read again
set bare {}
if {[llength $::env(CHECK_PARASITICS)]} {
  read_parasitics

  # drivers of loaded nets left without parasitics, such as a SPEF read under the wrong path
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
  set handle [open $out/annotation.txt]
  foreach line [split [read $handle] \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        lappend bare $name
        break
      }
    }
  }
  close $handle
}

set figures [open $out/figures.tsv w]
proc figure {name value} {
  global figures
  puts $figures "$name\t$value"
}
figure corner $corner
figure cells [llength [get_cells -hierarchical *]]
figure annotated_parasitics [llength $::env(CHECK_PARASITICS)]
figure unannotated_drivers [llength $bare]
figure unannotated_example [lrange $bare 0 2]

# whole design
foreach {kind side} {setup max hold min} {
  figure ${kind}_wns_ps [format %.2f [worst_slack -$side]]
  figure ${kind}_tns_ps [format %.2f [total_negative_slack -$side]]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out/${kind}_paths.txt
}

# paths that cross a partition port
set boundary [get_pins -of_objects [get_cells $partitions]]
figure boundary_pins [llength $boundary]
foreach {kind side} {setup max hold min} {
  set worst ""
  set total 0.0
  set failing 0
  set lines {}
  set pairs {}
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $ends {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {[llength $lines] < 20} {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      lappend lines [format "%9.1f  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
      lappend pairs [list $start $end]
    }
  }
  if {$worst eq ""} {
    error "no $kind path crosses a partition port"
  }
  figure boundary_${kind}_wns_ps [format %.2f $worst]
  figure boundary_${kind}_tns_ps [format %.2f $total]
  figure boundary_${kind}_failing $failing
  set handle [open $out/boundary_${kind}.txt w]
  puts $handle [join $lines \n]
  close $handle

  # the worst few in full, by their pins: the next search frees the path ends, and a report
  # through every partition port takes minutes
  set handle [open $out/boundary_${kind}_paths.txt w]
  close $handle
  foreach pair [lrange $pairs 0 4] {
    report_checks -from [lindex $pair 0] -to [lindex $pair 1] -path_delay $side \
      -fields {slew capacitance fanout} -digits 1 >> $out/boundary_${kind}_paths.txt
  }
}

# clock insertion to every flop and macro clock pin; clock gates are part of the tree
if {$::env(CHECK_CLOCKS)} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  set handle [open $out/clock_sinks.tsv w]
  dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} {
      puts $handle "$name\t-\t-\t-"
      continue
    }
    foreach clock $clocks {
      puts $handle "$name\t[get_name $clock]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
    }
  }
  close $handle
  figure clock_sinks [dict size $sinks]
  report_clock_skew -setup -digits 1 > $out/clock_skew.txt
}

# port figures of every partition for the budgets: arrivals and slacks at each data pin, and the
# mean clock arrival of the partition's own registers, SRAMs aside as in its own constraints
set latencies [::clock_arrival::latencies {fakeregfile_128x64 fakeram_256x64}]
set handle [open $out/port_pins.tsv w]
puts $handle "instance\tport\tdirection\tclock_mean_ps\tpin\tarrival_max_rise\tarrival_max_fall\tarrival_min_rise\tarrival_min_fall\tslack_max_rise\tslack_max_fall\tslack_min_rise\tslack_min_fall"
foreach name $partitions {
  set times {}
  dict for {clock pins} $latencies {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      if {[string match $name/* [get_full_name $pin]]} {
        lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
      }
    }
  }
  if {![llength $times]} {
    error "no register of $name is clocked by clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  figure clock_mean_${name}_ps [format %.2f $mean]
  # a port pin has no timing of its own: an input is read at the partition's loads on its net,
  # an output at the partition's driver
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk ring_clk}} continue
    set direction [get_property $pin direction]
    set net [get_nets -quiet $name/$port]
    if {$net eq ""} {
      error "$name/$port has no net inside the partition"
    }
    set ends {}
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {[get_property $leaf is_hierarchical] || ![string match $name/* [get_full_name $leaf]]} continue
      set leaf_direction [get_property $leaf direction]
      if {($direction eq "input" && $leaf_direction eq "input") || ($direction eq "output" && $leaf_direction eq "output")} {
        lappend ends $leaf
      }
    }
    foreach leaf $ends {
      set row [list $name $port $direction [format %.2f $mean] [get_full_name $leaf]]
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall \
                        slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend row [get_property $leaf $property]
      }
      puts $handle [join $row \t]
    }
  }
}
close $handle

figure complete 1
close $figures
puts "flat timing done"
