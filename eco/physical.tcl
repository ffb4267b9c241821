source flow/common.tcl
source eco/netlist.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
interp recursionlimit {} 20000

set revision $::env(REVISION)
set start $::env(START)
set out $build
set netlist build/eco/rev$revision/build/$level/1_synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
file mkdir $out/reports

# a partition's views and layout come from its own folder, the revision's where it has one
set partition_builds {}
foreach partition [partition_names] {
  dict set partition_builds $partition build/$partition
}
if {[info exists ::env(PARTITION_BUILDS)]} {
  foreach entry $::env(PARTITION_BUILDS) {
    lassign [split $entry =] partition folder
    dict set partition_builds $partition $folder
  }
}
proc read_libraries {} {
  global corners macro_libs platform_dir partition_builds
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    dict for {partition folder} $partition_builds {
      read_liberty -corner $corner $folder/abstract/${partition}_$corner.lib
    }
  }
}

read_libraries
read_db $start
read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# each net's pins and each cell's master and place before the change: the nets whose pins changed,
# or whose cells moved or changed size, are routed again
set pins_before [pin_snapshot]
set masters_before [dict create]
set cells_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  dict set masters_before [$inst getName] [$master getName]
  if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells_before
  }
}

# the revision's netlist, flat, with the names of the database: hierarchy joined by a slash
set yosys_script {}
foreach lib [concat [corner_libs ss] $macro_libs] {
  append yosys_script "read_liberty -lib $lib; "
}
dict for {partition folder} $partition_builds {
  append yosys_script "read_liberty -lib $folder/abstract/${partition}_ss.lib; "
}
append yosys_script "read_verilog $netlist; hierarchy -top $level; flatten -separator /; "
append yosys_script "write_verilog -noattr -noexpr -nohex -nodec $out/revision_flat.v"
exec yosys -q -l $out/reports/flatten.log -p $yosys_script

read_flat_netlist rev $out/revision_flat.v
read_database_netlist

# what differs: every compared point of the revision against the database
set rev_points [endpoint_signatures rev]
set db_points [endpoint_signatures db]
set added_registers {}
foreach cell $cells(rev) {
  if {[is_sequential [cell_function $cell_master(rev,$cell)]] && ![info exists db_inst($cell)]} {
    lappend added_registers $cell
  }
}

# points whose cones differ in structure are proved equal where they can be, since synthesis of
# a revision also rearranges logic that the change does not reach
proc point_net {d point} {
  global cell_pins port_net
  lassign $point cell pin
  if {$cell eq "port"} {
    return $port_net($d,$pin)
  }
  foreach {name bit direction} $cell_pins($d,$cell) {
    if {$name eq $pin} {
      return $bit
    }
  }
  return ""
}
set compared {}
set changed {}
dict for {point signature} $rev_points {
  if {![dict exists $db_points $point]} {
    lappend changed $point
  } elseif {[dict get $db_points $point] != $signature} {
    dict set compared $point [dict create rev [point_net rev $point] db [point_net db $point]]
  }
}
set proved 0
if {[dict size $compared]} {
  set unproved [unproved_points $compared $out/reports/equivalence]
  set proved [expr {[dict size $compared] - [llength $unproved]}]
  lappend changed {*}$unproved
}
set gone_registers {}
foreach cell $cells(db) {
  set function [cell_function $cell_master(db,$cell)]
  if {[regexp {^(DFF|SDF)} $function] && ![info exists cell_master(rev,$cell)]} {
    lappend gone_registers $cell
  }
}
if {[llength $gone_registers]} {
  utl::error FLW 110 "[llength $gone_registers] registers of the database are not in the revision, such as [lindex $gone_registers 0]; removing registers is not supported"
}
utl::info FLW 111 "[dict size $compared] of [dict size $rev_points] compared points differ in structure, $proved of them are proved equal; [llength $changed] points change and [llength $added_registers] registers are new"
set changed_registers [lsort -unique [lsearch -all -inline -not -exact [lmap point $changed {lindex $point 0}] port]]

# a level that the revision leaves as it is keeps its placement, routing and fill; it is written
# again for the partitions' new views and layouts
set changes [expr {[llength $changed] + [llength $added_registers]}]

# the database's gates that the points left as they are still need
set kept_bits {}
dict for {point signature} $rev_points {
  if {$point ni $changed} {
    lappend kept_bits [point_net db $point]
  }
}
foreach cell [cone_cells db $kept_bits] {
  set kept_cells($cell) 1
}

# signatures of every net of the revision, and the database's nets by signature: a net driven
# by a gate rather than a buffer; for a port, the output of its port buffer
foreach cell $cells(rev) {
  foreach {pin bit direction} $cell_pins(rev,$cell) {
    if {$direction eq "OUTPUT"} {
      set rev_signatures([net_signature rev $bit]) 1
    }
  }
}
foreach {key driver} [array get net_driver db,*] {
  set net [string range $key 3 end]
  set signature [net_signature db $net]
  lassign $driver cell pin
  set rank 0
  if {$cell eq ""} {
    set rank 2
  } elseif {[cell_function $cell_master(db,$cell)] eq "BUF"} {
    set input [[[$db_inst($cell) findITerm A] getNet] getName]
    set rank [expr {[lindex $net_driver(db,$input) 0] eq "" ? 1 : 3}]
  }
  if {![info exists db_by_signature($signature)] || $rank < [lindex $db_by_signature($signature) 0]} {
    set db_by_signature($signature) [list $rank $net]
  }
}
foreach signature [array names db_by_signature] {
  if {[lindex $db_by_signature($signature) 0] == 3} {
    unset db_by_signature($signature)
  } else {
    set db_by_signature($signature) [lindex $db_by_signature($signature) 1]
  }
}

# fillers go first, so that new cells find room
if {$changes} {
  remove_fillers
}
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

set new_cells {}
set touched_nets [dict create]
set net_count 0
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc new_net {} {
  global block revision net_count touched_nets
  while {[$block findNet [set name "eco${revision}_net$net_count"]] ne "NULL"} {
    incr net_count
  }
  set net [odb::dbNet_create $block $name]
  dict set touched_nets $name 1
  return $net
}
proc new_cell {master name} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 112 "cannot create $name ($master)"
  }
  lappend new_cells $inst
  return $inst
}
proc connect {term net} {
  global touched_nets
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set touched_nets [$net getName] 1
  return $old
}

# new registers keep the revision's names, as scan flops of the same size
foreach cell $added_registers {
  set master $cell_master(rev,$cell)
  if {![regsub {^DFFHQN(x[123]_)} $master {SDFH\1} scan_master]} {
    utl::error FLW 113 "new register $cell is a $master, which has no scan twin"
  }
  set db_inst($cell) [new_cell $scan_master $cell]
}

# the net of the database that carries a net of the revision: one of the same signature, a
# register's or macro's output, a gate of the same name and function whose old output nothing in
# the revision needs (its inputs are joined again), or a new gate
set reused_gates {}
set wanted {}
proc target_net {bit} {
  global kept_cells target db_by_signature net_driver cell_master cell_pins db_inst rev_signatures \
    block reused_gates wanted new_cells
  if {[info exists target($bit)]} {
    return $target($bit)
  }
  set id [net_signature rev $bit]
  foreach constant {1'b0 1'b1} {
    if {$id == [intern $constant]} {
      set target($bit) $constant
      return $constant
    }
  }
  if {[info exists db_by_signature($id)]} {
    set target($bit) [$block findNet $db_by_signature($id)]
    return $target($bit)
  }
  lassign $net_driver(rev,$bit) cell pin
  if {$cell eq ""} {
    utl::error FLW 114 "port $pin of the revision is not in the database"
  }
  set master $cell_master(rev,$cell)
  set function [cell_function $master]
  if {$function eq "BUF"} {
    foreach {input next direction} $cell_pins(rev,$cell) {
      if {$direction eq "INPUT"} {
        set target($bit) [target_net $next]
        return $target($bit)
      }
    }
  }
  if {[is_sequential $function] || [[[ord::get_db] findMaster $master] isBlock]} {
    if {![info exists db_inst($cell)]} {
      utl::error FLW 115 "$cell of the revision is not in the database"
    }
    set iterm [$db_inst($cell) findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net]
    }
    set target($bit) [$iterm getNet]
    return $target($bit)
  }

  # a gate: the database's gate of that name if its old output is dead in the revision
  set inst ""
  if {[info exists db_inst($cell)] && ![info exists kept_cells($cell)] && $db_inst($cell) ni $reused_gates
      && [cell_function $cell_master(db,$cell)] eq $function} {
    set candidate $db_inst($cell)
    set old [[$candidate findITerm $pin] getNet]
    if {$old ne "NULL" && ![info exists rev_signatures([net_signature db [$old getName]])]} {
      set inst $candidate
      lappend reused_gates $inst
      set target($bit) $old
    }
  }
  if {$inst eq ""} {
    set name [regsub {([^/]*)$} $cell "eco$::revision\\1"]
    set inst [new_cell $master $name]
    set net [new_net]
    [$inst findITerm $pin] connect $net
    set target($bit) $net
  }
  foreach {input next direction} $cell_pins(rev,$cell) {
    if {$direction eq "INPUT"} {
      lappend wanted [$inst findITerm $input] [target_net $next]
    }
  }
  return $target($bit)
}

# up through buffers to the net a gate drives
proc root_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[cell_function [[$inst getMaster] getName]] ne "BUF"} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# loads under a net, through the buffers it drives: pins of gates, registers and macros, and ports
proc tree_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets here]
    lappend loads {*}[$here getBTerms]
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cell_function [[$inst getMaster] getName]] eq "BUF"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# every changed point gets its net from the revision
foreach point $changed {
  lassign $point cell pin
  if {$cell eq "port"} {
    set term [$block findBTerm $pin]
    set bit $port_net(rev,$pin)
  } else {
    set term [$db_inst($cell) findITerm $pin]
    foreach {name bit direction} $cell_pins(rev,$cell) {
      if {$name eq $pin} break
    }
  }
  lappend wanted $term [target_net $bit]
}

# joins: a constant gets a tie cell of its own next to its load. A load that is on the net it
# wants, behind buffers, stays; the others move with the buffers above them that serve only loads
# wanting the same net, so that the repair's buffer trees and hold buffers stay in place.
set ties 0
set swept_candidates {}
set joins 0
set want [dict create]
set roots [dict create]
proc join_term {term net} {
  global swept_candidates joins
  set old [connect $term $net]
  incr joins
  if {$old ne "NULL"} {
    lappend swept_candidates $old
  }
}
foreach {term net} $wanted {
  if {$net in {1'b0 1'b1}} {
    lassign [expr {$net eq "1'b1" ? $tie_high : $tie_low}] tie_master tie_pin
    set tie [new_cell $tie_master "eco${revision}_tie$ties"]
    incr ties
    set net [new_net]
    [$tie findITerm $tie_pin] connect $net
    join_term $term $net
    continue
  }
  set current [$term getNet]
  if {$current eq "NULL"} {
    join_term $term $net
    continue
  }
  set root [root_net $current]
  if {$root eq $net} continue
  dict set want $term $net
  dict set roots $root 1
}
proc move_loads {net} {
  global want
  foreach term [concat [$net getBTerms] [$net getITerms]] {
    if {[string match *dbITerm* $term] && ![$term isInputSignal]} continue
    if {[dict exists $want $term]} {
      join_term $term [dict get $want $term]
      continue
    }
    if {![string match *dbITerm* $term]} continue
    set inst [$term getInst]
    if {[cell_function [[$inst getMaster] getName]] ne "BUF"} continue
    set output [[$inst findITerm Y] getNet]
    set targets {}
    set whole 1
    foreach load [tree_loads $output] {
      if {![dict exists $want $load]} {
        set whole 0
        break
      }
      lappend targets [dict get $want $load]
    }
    set targets [lsort -unique $targets]
    if {$whole && [llength $targets] == 1} {
      join_term $term [lindex $targets 0]
    } else {
      move_loads $output
    }
  }
}
foreach root [dict keys $roots] {
  move_loads $root
}

# gates left without loads, and so on up their cones
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc dead_gates {nets} {
  set loads [dict create]
  set dead {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![dict exists $loads $net]} {
      dict set loads $net [load_count $net]
    }
    if {[dict get $loads $net] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_sequential [cell_function [$master getName]]] || [$master isBlock] || $inst in $dead} continue
    lappend dead $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set input [$iterm getNet]] eq "NULL"} continue
      if {![dict exists $loads $input]} {
        dict set loads $input [load_count $input]
      }
      dict incr loads $input -1
      lappend queue $input
    }
  }
  return $dead
}
set dead [dead_gates $swept_candidates]

# starting places: each new cell at the centre of the cells it connects to
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
        lassign [centre [$neighbour getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set master [$inst getMaster]
    set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2)}]
    set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2)}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    utl::error FLW 119 "new cell [$inst getName] connects to no placed cell"
  }
}

# a dead gate of the same function within reach takes a new gate's connections, and the new gate
# goes: it needs no room and moves nothing
set reach [expr {round(20.0 * $dbu)}]
set taken_gates {}
foreach inst $new_cells {
  set function [cell_function [[$inst getMaster] getName]]
  if {[is_sequential $function] || [regexp {^TIE} $function]} continue
  lassign [centre [$inst getBBox]] x y
  set best ""
  foreach candidate $dead {
    if {[cell_function [[$candidate getMaster] getName]] ne $function} continue
    lassign [centre [$candidate getBBox]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    connect [$best findITerm $pin] $net
  }
  set dead [lsearch -all -inline -not -exact $dead $best]
  lappend taken_gates $best
  set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
  odb::dbInst_destroy $inst
}

# the other dead gates go, with the nets left without connections
set removed_cells {}
foreach inst $dead {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
  lappend removed_cells [list [plain_name [$inst getName]] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 116 "[llength $new_cells] cells added, $joins pins joined to other nets, [llength $reused_gates] gates joined again, [llength $taken_gates] dead gates taken over, [llength $removed_cells] removed"

# the database's netlist against the revision's, point by point, once more from the start
foreach name {cell_master cell_pins net_driver port_direction port_net signature_of} {
  array unset $name db,*
}
array unset db_inst
read_database_netlist
set db_points_before $db_points
set db_points [endpoint_signatures db]
set mismatches {}
dict for {point id} $rev_points {
  if {$point in $changed} {
    set expected $id
  } else {
    set expected [dict get $db_points_before $point]
  }
  if {![dict exists $db_points $point] || [dict get $db_points $point] != $expected} {
    lappend mismatches $point
  }
}
if {[llength $mismatches]} {
  utl::error FLW 117 "after the edits [llength $mismatches] points differ from what they should be, such as [lindex $mismatches 0]"
}
utl::info FLW 118 "[llength $changed] changed points match the revision in structure, the other [expr {[dict size $rev_points] - [llength $changed]}] kept theirs"

# clocks: a new register joins the nearest leaf of its clock's register tree, a leaf net that
# reaches the clock port through buffers alone, with no clock gate and no inversion
source flow/scan.tcl
proc clock_port {d bit} {
  global net_driver cell_master cell_pins
  set inversions 0
  for {set depth 0} {$depth < 64 && [info exists net_driver($d,$bit)]} {incr depth} {
    lassign $net_driver($d,$bit) cell pin
    if {$cell eq ""} {
      return [expr {$inversions % 2 ? "" : $pin}]
    }
    set function [cell_function $cell_master($d,$cell)]
    if {$function eq "INV"} {
      incr inversions
    } elseif {$function ne "BUF"} {
      return ""
    }
    foreach {input next direction} $cell_pins($d,$cell) {
      if {$direction eq "INPUT"} {
        set bit $next
      }
    }
  }
  return ""
}
set leaves {}
foreach cell $cells(db) {
  if {![string match SDF* $cell_master(db,$cell)]} continue
  set net [[$db_inst($cell) findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set port [clock_port db [$net getName]]
  if {$port eq "" || [$net getFirstOutput] eq "NULL"} continue
  dict set leaves [$net getName] [list $port [centre [[[$net getFirstOutput] getInst] getBBox]]]
}
set clock_joins {}
foreach cell $added_registers {
  foreach {pin bit direction} $cell_pins(rev,$cell) {
    if {$pin eq "CLK"} break
  }
  set port [clock_port rev $bit]
  if {$port eq ""} {
    utl::error FLW 120 "new register $cell is clocked through a gate or an inversion, which is not supported"
  }
  set flop $db_inst($cell)
  lassign [centre [$flop getBBox]] x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf leaf_port location
    if {$leaf_port ne $port} continue
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 121 "no leaf of clock $port for $cell"
  }
  connect [$flop findITerm CLK] [$block findNet $best]
  lappend clock_joins [list $cell $best [expr {$best_distance / double($dbu)}]]
}

# scan: a new register takes the shift enable of its nearest scan flop on the same leaf and joins
# the chain just ahead of it, so that chains keep their ports, their order through the partitions
# and their last flops
set scan_joins {}
foreach cell $added_registers {
  set flop $db_inst($cell)
  set leaf [[$flop findITerm CLK] getNet]
  lassign [centre [$flop getBBox]] x y
  set next ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]] || [plain_name [$inst getName]] in $added_registers} continue
    lassign [centre [$inst getBBox]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $inst
      set next_distance $distance
    }
  }
  if {$next eq ""} {
    utl::error FLW 122 "no scan flop on the leaf of $cell"
  }
  connect [$flop findITerm SE] [[$next findITerm SE] getNet]
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [new_net]
  }
  set shift_net [[$next findITerm SI] getNet]
  connect [$next findITerm SI] [$output getNet]
  connect [$flop findITerm SI] $shift_net
  lappend scan_joins [list $cell [plain_name [$next getName]]]
}

# an input port that the frozen design left unread has no port buffer, since the flow buffers
# only ports that meet logic; one that the revision reads gets one beside its pin, as the flow's
# buffer_ports gives the others (revision 2's spare_in[0] met its new gate directly, run 45)
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads] || [llength [$net getITerms]] != [llength $loads]} continue
  set buffered 0
  foreach iterm $loads {
    if {[cell_function [[[$iterm getInst] getMaster] getName]] eq "BUF"} {
      set buffered 1
    }
  }
  if {$buffered || ([dict exists $pins_before [$net getName]] && [llength [dict get $pins_before [$net getName]]] > 1)} continue
  lassign $min_buffer buffer_master buffer_in buffer_out
  set buffer [new_cell $buffer_master "eco${revision}_input[incr port_buffers]"]
  set inside [new_net]
  foreach iterm $loads {
    connect $iterm $inside
  }
  [$buffer findITerm $buffer_in] connect $net
  [$buffer findITerm $buffer_out] connect $inside
  dict set touched_nets [$net getName] 1
  set core [$block getCoreArea]
  lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setOrient R0
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
if {$port_buffers} {
  utl::info FLW 167 "$port_buffers input ports read for the first time get a port buffer"
}

# the detailed placer puts the given cells in whitespace while every other placed cell stays
# LOCKED, with the placement's one-site padding and out of the bands beside macro pins, as in the
# ECO stage with routing (flow/eco_route.tcl)
proc legalise_only {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free $inst]} continue
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
  set bands [macro_pin_bands 4.0]
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach band $bands {
    odb::dbBlockage_destroy $band
  }
  set_placement_padding -global -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

set repaired {}
if {$changes} {
  # timing: the new logic is synthesized for the clock but not sized for its loads, so the resizer
  # runs on the placement estimate: buffers for slew only on the nets that the change touched, then
  # sizes and threshold voltages on the failing paths, whose buffers would take more cells than a
  # change may add. This happens before any global routing in the session: with the
  # global router's incremental window open, the resizer stopped on GRT-0703, and after it on
  # RSZ-0074, since the router's view of the untouched nets comes from their guides alone.
  set masters_repair [dict create]
  foreach inst [$block getInsts] {
    dict set masters_repair $inst [[$inst getMaster] getName]
  }
  estimate_parasitics -placement
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $touched_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design -slew_margin 20 -cap_margin 10
  foreach net $held {
    $net setDoNotTouch 0
  }
  # the new gates come from synthesis in LVT and RVT at their smallest sizes, while the frozen
  # gates of the paths they join were swapped to SLVT by the ECO stage (flow/eco.tcl): revision
  # 1's admission gates took 500 ps where the frozen ones took 155 ps, and the repair then started
  # at -490 ps over 328 points and made no pass in 45 minutes. The new gates start in SLVT of the
  # same footprint, as that stage's swaps do.
  set new_slvt 0
  foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {[is_sequential [cell_function $master]] || [regexp {^TIE} $master]
        || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
    set slvt_master [$db findMaster $faster]
    if {$slvt_master ne "NULL" && [$inst swapMaster $slvt_master]} {
      incr new_slvt
    }
  }
  utl::info FLW 165 "$new_slvt new gates start in SLVT"
  # the worst paths that the repair starts from, on the placement's estimate
  report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded > $out/reports/repair_start_ss.txt
  # sizes and threshold voltages only, and a bounded number of moves, so that a path that sizes
  # cannot mend ends the repair and shows in the report rather than holding the run
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization 80 \
    -max_iterations 400
  report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded > $out/reports/repair_end_ss.txt
  set repaired {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters_repair $inst]} {
      lappend new_cells $inst
    } elseif {[dict get $masters_repair $inst] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    }
    if {![dict exists $masters_repair $inst] || [dict get $masters_repair $inst] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          dict set touched_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }

  # placement: new and resized cells go into whitespace
  legalise_only [concat $new_cells $repaired]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}

# every chain traced from its input port through flops, partitions and buffers
set partition_lengths {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_builds $master]} {
    set path [dict get $partition_builds $master]/reports/scan_chains.txt
    set lengths [scan_chain_lengths $path]
    if {![dict size $lengths]} {
      utl::error FLW 123 "no scan chain lengths of $master in $path"
    }
    dict set partition_lengths [$inst getName] $lengths
  }
}
set chain_report [open $out/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-9s %7s %6s  %s" chain clock length own through]
set chained 0
for {set k 0} {[set in_port [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {incr k} {
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set net [$in_port getNet]
  set own 0
  set length 0
  set through {}
  set clock ""
  while {1} {
    # the next stage's input on this net or behind the buffers it drives
    set next {}
    set ends 0
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets here]
      if {[lsearch -exact [$here getBTerms] $out_port] >= 0} {
        incr ends
      }
      foreach iterm [$here getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || $pin eq "scan_in\[$k\]"} {
          lappend next $iterm
        } elseif {[cell_function [[$inst getMaster] getName]] eq "BUF"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$ends && ![llength $next]} break
    if {[llength $next] != 1 || $ends} {
      close $chain_report
      utl::error FLW 124 "scan chain $k breaks or forks at net [$net getName]"
    }
    set iterm [lindex $next 0]
    set stage [$iterm getInst]
    if {[incr steps($k)] > 100000} {
      utl::error FLW 125 "scan chain $k does not reach scan_out\[$k\]"
    }
    if {[[$stage getMaster] isBlock]} {
      lappend through [$stage getName]
      incr length [dict get $partition_lengths [$stage getName] $k]
      set net [[$stage findITerm "scan_out\[$k\]"] getNet]
    } else {
      set stage_clock [scan_clock_of [$stage findITerm CLK]]
      if {$clock eq ""} {
        set clock $stage_clock
      } elseif {$stage_clock ne $clock} {
        utl::error FLW 126 "scan chain $k mixes clocks at [$stage getName]"
      }
      incr own
      incr length
      set net [[$stage findITerm QN] getNet]
    }
  }
  incr chained $own
  puts $chain_report [format "%-6d %-9s %7d %6d  %s" $k $clock $length $own [join $through]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $chain_report "\nscan flops $scan_flops, stitched $chained"
close $chain_report
if {$chained != $scan_flops} {
  utl::error FLW 127 "[expr {$scan_flops - $chained}] scan flops left out of the chains"
}

set destroyed 0
set full_route 0
set markers 0
set route_report $out/reports/route_drc.rpt
if {$changes} {
  # routing: the wires of every net whose pins changed or moved go, and the router takes them
  # anew (flow/reroute.tcl)
  foreach name [changed_nets $pins_before $masters_before $locations] {
    dict set touched_nets $name 1
  }
  set routing [route_again [dict keys $touched_nets] $route_report $out/reports/congestion.rpt]
  set destroyed [dict get $routing destroyed]
  set full_route [dict get $routing full_route]
  set markers [dict get $routing markers]

  # one routed round, as the ECO stage with routing has (flow/eco_route.tcl): sizes and threshold
  # voltages on the extraction of the routed change, then the resized cells legalized and their
  # nets routed again. Revision 1's bank read -136.8 ps on the placement's estimate and -244.1 ps
  # extracted (run 45), and revision 2's repair on that routed database took it to -178.8 ps.
  if {$markers == 0} {
    write_db $out/routed.odb
    extract_spef $out/routed.odb $out/routed.spef
    foreach corner $corners {
      read_spef -corner $corner $out/routed.spef
    }
    set routed_setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
    if {$routed_setup < 0.0} {
      set pins_routed [pin_snapshot]
      set masters_routed [dict create]
      set locations_routed [dict create]
      foreach inst [$block getInsts] {
        dict set masters_routed [$inst getName] [[$inst getMaster] getName]
        dict set locations_routed [$inst getName] [$inst getLocation]
      }
      repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization 80 \
        -max_iterations 400
      set round_resized {}
      foreach inst [$block getInsts] {
        if {[dict get $masters_routed [$inst getName]] ne [[$inst getMaster] getName]} {
          lappend round_resized $inst
        }
      }
      utl::info FLW 166 "routed round: setup [format %.1f $routed_setup] ps extracted, [llength $round_resized] cells resized"
      legalise_only $round_resized
      set late_nets [changed_nets $pins_routed $masters_routed $locations_routed 1]
      set late_routing [route_again $late_nets $route_report $out/reports/congestion.rpt]
      set markers [dict get $late_routing markers]
      incr destroyed [dict get $late_routing destroyed]
    }
    file delete $out/routed.odb $out/routed.spef
  }

  # a port's net that had no wire has no guides, and the incremental router leaves it out unless
  # its pins move to a net made inside a window of its own (flow/reroute.tcl does so for nets
  # without ports); revision 2's spare_in[0] stayed open in the GDS (run 45)
  set open_ports {}
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getBTerms]] && [llength [$net getITerms]]} {
      lappend open_ports $net
    }
  }
  if {$markers == 0 && [llength $open_ports]} {
    set open_names [lmap net $open_ports {$net getName}]
    global_route -start_incremental
    foreach net $open_ports {
      set name [$net getName]
      set fresh [odb::dbNet_create $block "eco${revision}_port_net"]
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
      }
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
      }
      odb::dbNet_destroy $net
      $fresh rename $name
    }
    global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt
    detailed_route -droute_end_iter 30 -output_drc $route_report -verbose 1
    set markers [count_markers $route_report]
    foreach name $open_names {
      if {[[$block findNet $name] getWire] eq "NULL"} {
        utl::error FLW 168 "port net $name has no wire after its own route"
      }
    }
    utl::info FLW 169 "[llength $open_ports] port nets without wires routed in a window of their own"
  }

  # fill and supplies as in the finish stage
  set fillers {}
  foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  check_placement -verbose
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# what changed
set resized 0
set cells_after 0
set added_masters [dict create]
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells_after
  }
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    if {[dict get $masters_before $name] ne [$master getName]} {
      incr resized
    }
    continue
  }
  dict incr added_masters [$master getName]
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
set moved 0
dict for {name location} $locations {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    incr moved
  }
}

# database and DEF before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# nets whose routing differs from the start's DEF, which the finish stage writes beside its database
set routes_before [def_routes [file rootname $start].def]
set rerouted 0
dict for {name routing} [def_routes $out/final.def] {
  if {![dict exists $routes_before $name] || [dict get $routes_before $name] ne $routing} {
    incr rerouted
  }
}

# extracted timing, each corner annotated on its own
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $out/reports/final_setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $out/reports/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set setup [expr {1e12 * [sta::worst_slack_scene $ss max]}]
set setup_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}]
set hold [expr {1e12 * [sta::worst_slack_scene $ff min]}]
set hold_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $ff min]}]

# report
set report [open $out/reports/eco.txt w]
puts $report "revision $revision of $level on $start"
puts $report [format "%-28s %8d" "compared points" [dict size $rev_points]]
puts $report [format "%-28s %8d" "points of other structure" [dict size $compared]]
puts $report [format "%-28s %8d" "of them proved equal" $proved]
puts $report [format "%-28s %8d" "points changed" [llength $changed]]
puts $report [format "%-28s %8d" "registers changed" [llength $changed_registers]]
puts $report [format "%-28s %8d" "registers added" [llength $added_registers]]
puts $report [format "%-28s %8d" "cells before" $cells_before]
puts $report [format "%-28s %8d" "cells after" $cells_after]
puts $report [format "%-28s %8d" "cells added" [llength $new_cells]]
puts $report [format "%-28s %8d" "gates joined again" [llength $reused_gates]]
puts $report [format "%-28s %8d" "dead gates taken over" [llength $taken_gates]]
puts $report [format "%-28s %8d" "pins joined to other nets" $joins]
puts $report [format "%-28s %8d" "cells removed" [llength $removed_cells]]
puts $report [format "%-28s %8d (%.2f%%)" "cells moved" $moved [expr {100.0 * $moved / $cells_before}]]
puts $report [format "%-28s %8d" "cells resized" $resized]
puts $report [format "%-28s %8d" "clock buffers added" $clock_buffers]
puts $report [format "%-28s %8d" "port buffers added" $port_buffers]
puts $report [format "%-28s %8d" "nets with wires removed" $destroyed]
puts $report [format "%-28s %8d" "nets rerouted" $rerouted]
puts $report [format "%-28s %8d%s" "router markers" $markers [expr {$full_route ? " (every net routed again)" : ""}]]
puts $report [format "%-28s %8.1f ps (TNS %.1f ps)" "setup at SS, extracted" $setup $setup_total]
puts $report [format "%-28s %8.1f ps (TNS %.1f ps)" "hold at FF, extracted" $hold $hold_total]
puts $report "\ncells added by master"
dict for {master count} $added_masters {
  puts $report [format "  %-28s %4d" $master $count]
}
puts $report "\ncells removed"
foreach cell $removed_cells {
  puts $report "  [join $cell { }]"
}
puts $report "\nnew registers: clock leaf (distance of its buffer), and the scan flop each precedes"
foreach join $clock_joins scan $scan_joins {
  lassign $join cell leaf distance
  puts $report [format "  %s on %s (%.1f um), ahead of %s" $cell $leaf $distance [lindex $scan 1]]
}
puts $report "\nchanged registers"
foreach cell $changed_registers {
  puts $report "  $cell"
}
close $report

# GDS as in the finish stage, with the partitions' own layouts at the top
set handle [open $platform_dir/KLayout/asap7.lyt]
set tech [read $handle]
close $handle
set lef_entries ""
set partition_lefs {}
set partition_gds {}
dict for {partition folder} $partition_builds {
  lappend partition_lefs [file normalize $folder/abstract/$partition.lef]
  lappend partition_gds [file normalize $folder/final.gds]
}
foreach lef [concat $tech_lef $cell_lefs $macro_lefs $partition_lefs] {
  append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $tech
close $handle
set gds_files [concat [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds] $partition_gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$level -rd in_def=$out/final.def -rd in_files=$gds_files \
  -rd seal_file= -rd layer_map= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt \
  -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

if {$markers > 0} {
  utl::error FLW 129 "$markers routing markers left; see $route_report"
}
