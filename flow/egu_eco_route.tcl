# port registers near the mean clock arrival, and no clock pin at the end of a long wire
# Sign-off holds every register on a port path within 55.5 ps of the mean arrival at SS. In run 42
# the gated branches of receivers 0 and 1 and the broadcast port's pin clocks reached their flops
# up to 751 ps and the memory write port's and receivers 2 and 4 down to 602 ps, against a mean of
# 684 ps. Each clock gate whose port flops lie outside the window takes its clock from another
# buffer of the ungated tree that brings them back inside it, and a port flop on a register leaf
# moves to a leaf that does. A register's arrival is taken as sign-off takes it, midway between its
# early and late latencies at SS against their mean over the clock's registers (the constraints'
# own measure, which also sets the port budgets); the tree buffers' arrivals are the late ones, so
# a shift wanted at a register is scaled by the late mean over the sign-off mean.
set port_window 55.5
set port_aim 35.0

proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

# registers on port paths, as sign-off takes them: flops that a path from an input reaches or a path
# to an output starts from, clock gates aside
set port_flops [dict create]
proc add_port_flops {paths} {
  global port_flops block
  foreach path $paths {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set iterm [clock_pin_of $inst]
      if {$iterm ne "NULL" && [register_clock_pin $iterm]} {
        dict set port_flops [$inst getName] $iterm
      }
    }
  }
}
# in mode func, where the scan enable holds at 0 (free, it reaches every flop); each search frees
# the paths of the one before
set_case_analysis 0 [get_ports scan_en]
add_port_flops [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 20000 -endpoint_path_count 1]
add_port_flops [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1]
unset_case_analysis [get_ports scan_en]

# the late mean over the registers of clk, and the window scaled to it
set late_sum 0.0
set late_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![register_clock_pin $iterm]} continue
  set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
  incr late_count
}
set late_mean [expr {$late_sum / $late_count}]
set sign_off_mean [mean_clock_arrival clk ss]
set scale [expr {$late_mean / $sign_off_mean}]
set aim [expr {$port_aim * $scale}]
utl::info FLW 150 "port registers: [dict size $port_flops], late mean [format %.1f $late_mean] ps against [format %.1f $sign_off_mean] ps at sign-off"

# each register's arrival midway between early and late at SS, keyed by its clock pin
set mid_arrivals [dict create]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
dict for {pin pin_corners} $clock_pins {
  if {[dict exists $pin_corners ss]} {
    dict set mid_arrivals [sta::sta_to_db_pin $pin] [expr {1e12 * [dict get $pin_corners ss]}]
  }
}
proc mid_arrival {iterm} {
  global mid_arrivals
  if {![dict exists $mid_arrivals $iterm]} {
    utl::error FLW 161 "[[$iterm getInst] getName]: no arrival in the constraints' clock measure"
  }
  return [dict get $mid_arrivals $iterm]
}

# clock buffers of the ungated tree from port clk, as {output x y arrival register_leaf}
set sources {}
foreach inst [$block getInsts] {
  if {![clock_buffer $inst] || [buffer_root $inst] ne "clk"} continue
  set output [$inst getFirstOutput]
  lappend sources [list $output {*}[iterm_centre $output] [pin_arrival $output] [expr {![tree_node $inst]}]]
}

# the source within reach whose arrival and wire come nearest to the wanted arrival at the pin,
# tree nodes ahead of register leaves; "" where none comes within slack of it
proc nearest_source {iterm wanted slack reach} {
  global sources dbu
  lassign [iterm_centre $iterm] x y
  set current [[$iterm getNet] getFirstOutput]
  set best ""
  set best_cost 1e9
  foreach source $sources {
    lassign $source output sx sy arrival register_leaf
    if {$output eq $current} continue
    set distance [expr {(abs($sx - $x) + abs($sy - $y)) / $dbu}]
    if {$distance > $reach} continue
    set error [expr {abs($arrival + 0.8 * $distance - $wanted)}]
    if {$error > $slack} continue
    set cost [expr {$error + ($register_leaf ? 5.0 : 0.0)}]
    if {$cost < $best_cost} {
      set best $output
      set best_cost $cost
    }
  }
  return $best
}

# edits start 12 ps inside the window, for the routed wires to come: with 8 ps, registers of
# receiver 3 and of the memory request port that the stage left alone reached sign-off 57 to 75 ps
# early (run 43)
set low [expr {$sign_off_mean - $port_window + 12.0}]
set high [expr {$sign_off_mean + $port_window - 12.0}]

# clock buffers of about 20 ps each at SS ahead of a clock pin, enough to bring an early register
# to 20 ps before the mean, at most three
proc delay_count {early} {
  return [expr {max(1, min(3, round(($early - 20.0) / 20.0)))}]
}
set delay_buffers 0
proc clock_delays {iterm count} {
  global delay_buffers
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  for {set index 0} {$index < $count} {incr index} {
    incr delay_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name eco_route_clock_delay$delay_buffers -net_name eco_route_clock_delay_net$delay_buffers
    [$iterm getNet] setSigType CLOCK
  }
}

# a register clocked over a long wire (bank 3's reset synchronizer hung 132 um from its buffer and
# broke the typical clock slew limit in runs 41 and 42) moves to the nearest leaf of the same
# arrival, or gets a clock buffer halfway. The buffers go in ahead of any connection made by hand,
# which the estimator would refuse (EST-0104).
set far_moves {}
set clock_repeaters 0
foreach inst [$block getInsts] {
  set iterm [clock_pin_of $inst]
  if {$iterm eq "NULL" || ![register_clock_pin $iterm] || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![clock_buffer [$driver getInst]] || [buffer_root [$driver getInst]] eq ""} continue
  lassign [iterm_centre $iterm] x y
  lassign [iterm_centre $driver] dx dy
  if {(abs($x - $dx) + abs($y - $dy)) / $dbu <= 60.0} continue
  set best [nearest_source $iterm [expr {[pin_arrival $iterm] - 10.0}] 30.0 25.0]
  if {$best eq ""} {
    # no leaf near: a clock buffer halfway splits the wire
    incr clock_repeaters
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]] \
      -buffer_name eco_route_clock_repeater$clock_repeaters -net_name eco_route_clock_repeater_net$clock_repeaters
    [$iterm getNet] setSigType CLOCK
    utl::info FLW 154 "register [$inst getName] clocked over [format %.0f [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}]] um with no leaf within 25 um: a clock buffer halfway"
    continue
  }
  utl::info FLW 155 "register [$inst getName] moves from [[$driver getInst] getName], [format %.0f [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}]] um away, to [[$best getInst] getName]"
  lappend far_moves $iterm $best
}

# the port flops behind each clock gate, through its buffers
proc gated_flops {gate} {
  global port_flops
  set flops {}
  set nets [list [[$gate getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {[dict exists $port_flops [$inst getName]]} {
        lappend flops $iterm
      }
    }
  }
  return $flops
}

# a port flop on a register leaf moves to a leaf that brings it nearer the mean; an early one with
# no such leaf gets clock buffers ahead of its clock pin
set flops_moved 0
set flop_delays {}
dict for {name iterm} $port_flops {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![clock_buffer [$driver getInst]] || [buffer_root [$driver getInst]] ne "clk"} continue
  set arrival [mid_arrival $iterm]
  if {$arrival >= $low && $arrival <= $high} continue
  set best [nearest_source $iterm [expr {[pin_arrival $iterm] + ($sign_off_mean - $arrival) * $scale}] $aim 20.0]
  if {$best ne ""} {
    lappend far_moves $iterm $best
    incr flops_moved
    continue
  }
  if {$arrival > $high} {
    utl::info FLW 153 "port flop $name at [format %.1f $arrival] ps: no leaf within 20 um nearer the mean"
    continue
  }
  set count [delay_count [expr {$sign_off_mean - $arrival}]]
  lappend flop_delays $iterm $count
  utl::info FLW 153 "port flop $name at [format %.1f $arrival] ps: $count clock buffers ahead of its clock pin"
}

# each clock gate whose port flops lie outside the window takes its clock from another buffer of
# the ungated tree that brings them back inside it, or, where they are early and no buffer within
# 30 um does, gets clock buffers ahead of its clock pin. Receiver 2's arrival gates had no such
# buffer and reached sign-off 61 to 63 ps early (run 43).
set gate_moves {}
set gate_delays {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [clock_pin_of $inst]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set flops [gated_flops $inst]
  # a gate of another clock, whose registers the measure of clk leaves out
  if {![llength $flops] || ![dict exists $mid_arrivals [lindex $flops 0]]} continue
  set arrivals [lmap iterm $flops {mid_arrival $iterm}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  if {$latest > $high} {
    set shift [expr {$sign_off_mean + $port_aim - $latest}]
  } elseif {$earliest < $low} {
    set shift [expr {$sign_off_mean - $port_aim - $earliest}]
  } else {
    continue
  }
  set best [nearest_source $clock [expr {[pin_arrival $clock] + $shift * $scale}] 10.0 30.0]
  if {$best ne ""} {
    utl::info FLW 152 "clock gate [$inst getName] moves from [[[[$clock getNet] getFirstOutput] getInst] getName] to [[$best getInst] getName] ([format %+.1f $shift] ps wanted for port flops at [format %.1f $earliest] to [format %.1f $latest] ps)"
    lappend gate_moves $clock $best
  } elseif {$shift > 0.0} {
    set count [delay_count [expr {$sign_off_mean - $earliest}]]
    utl::info FLW 151 "clock gate [$inst getName]: port flops at [format %.1f $earliest] to [format %.1f $latest] ps, no buffer within 30 um brings them [format %+.1f $shift] ps: $count clock buffers ahead of its clock pin"
    lappend gate_delays $clock $count
  } else {
    utl::info FLW 151 "clock gate [$inst getName]: port flops at [format %.1f $earliest] to [format %.1f $latest] ps, no buffer within 30 um brings them [format %+.1f $shift] ps"
  }
}

# the resizer's inserts before every connection made by hand, which the estimator would refuse
# (EST-0104)
foreach {iterm count} [concat $flop_delays $gate_delays] {
  clock_delays $iterm $count
}
foreach {iterm best} [concat $far_moves $gate_moves] {
  $iterm disconnect
  $iterm connect [$best getNet]
}
set far_pins_moved [expr {[llength $far_moves] / 2 - $flops_moved}]
set gates_moved [expr {[llength $gate_moves] / 2}]
set gates_delayed [expr {[llength $gate_delays] / 2}]

utl::info FLW 156 "clock edits: $gates_moved clock gates and $flops_moved port flops moved to other tree buffers, $far_pins_moved registers off long clock wires, $clock_repeaters clock buffers halfway along them, $delay_buffers clock buffers ahead of [expr {[llength $flop_delays] / 2}] early port flops and $gates_delayed early clock gates"

source flow/clock_idle.tcl
set idle_buffers [remove_idle_clock_buffers]
utl::info FLW 159 "$idle_buffers clock buffers left without loads removed"

if {$gates_moved + $flops_moved + $far_pins_moved + $clock_repeaters + $delay_buffers + $idle_buffers} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/eco_route.spef
  }
}

# on the routed extraction (flow/eco_route.tcl, routed rounds): port registers that the routed
# wires leave early by sign-off's measure get clock buffers ahead of their clock gate, where every
# port register behind the gate is early, or else ahead of their own clock pin; late ones are
# reported, since no buffer makes a clock sooner. In run 43 the leaves that the stage moved to
# nearer parents came out up to 50 ps sooner once routed than the estimate over their moved wires
# had them, and 21 port registers missed the window at sign-off.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![clock_buffer $inst]} {
      return ""
    }
    set net [[buffer_input $inst] getNet]
  }
  return ""
}
proc routed_clock_edits {apply} {
  global port_flops port_window
  set margin 6.0
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set mean [expr {1e12 * [dict get $clock_means ss]}]
  set mids [dict create]
  dict for {pin pin_corners} $clock_pins {
    if {[dict exists $pin_corners ss]} {
      dict set mids [sta::sta_to_db_pin $pin] [expr {1e12 * [dict get $pin_corners ss]}]
    }
  }
  set low [expr {$mean - $port_window + $margin}]
  set high [expr {$mean + $port_window - $margin}]
  set early [dict create]
  set late 0
  dict for {name iterm} $port_flops {
    if {![dict exists $mids $iterm]} continue
    set mid [dict get $mids $iterm]
    if {$mid < $low} {
      dict set early $iterm $mid
    } elseif {$mid > $high} {
      incr late
      if {$apply} {
        utl::info FLW 162 "port flop $name at [format %.1f $mid] ps against a mean of [format %.1f $mean] ps: late, left"
      }
    }
  }
  if {!$apply} {
    return [dict size $early]
  }
  # gates whose port registers are all early take the buffers for them
  set targets {}
  set done [dict create]
  dict for {iterm mid} $early {
    if {[dict exists $done $iterm]} continue
    set gate [gate_above $iterm]
    if {$gate ne ""} {
      set behind [lmap flop [gated_flops $gate] {expr {[dict exists $mids $flop] ? $flop : [continue]}}]
      if {[llength $behind] && [llength [lmap flop $behind {expr {[dict exists $early $flop] ? $flop : [continue]}}]] == [llength $behind]} {
        set mids_behind [lmap flop $behind {dict get $mids $flop}]
        set earliest [tcl::mathfunc::min {*}$mids_behind]
        set latest [tcl::mathfunc::max {*}$mids_behind]
        lappend targets [clock_pin_of $gate] $earliest $latest "clock gate [$gate getName]"
        foreach flop $behind {
          dict set done $flop 1
        }
        continue
      }
    }
    lappend targets $iterm $mid $mid "port flop [[$iterm getInst] getName]"
    dict set done $iterm 1
  }
  set added 0
  foreach {pin earliest latest label} $targets {
    set count [delay_count [expr {$mean - $earliest}]]
    # no register behind the pin beyond the window's far side
    while {$count > 1 && $latest + 20.0 * $count > $high} {
      incr count -1
    }
    utl::info FLW 163 "$label: port registers at [format %.1f $earliest] to [format %.1f $latest] ps against a mean of [format %.1f $mean] ps, $count clock buffers ahead of its clock pin"
    clock_delays $pin $count
    incr added $count
  }
  utl::info FLW 164 "routed clock edits: [dict size $early] early port registers, $added clock buffers; $late late ones left"
  return $added
}

# a route that ends with markers is saved and routed again in a session of its own, as in the
# engine's stage, whose file holds the procedure (its idle-buffer removal finds nothing left here).
# Run 45's top ended this stage's route at 930 markers; the engine's 216 markers of run 47 read 0 in
# a new session on the same wiring.
source flow/egu_engine_eco_route.tcl
