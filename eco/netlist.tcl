# gate-level netlists for the ECO: the revision's synthesized netlist, flattened by Yosys, and the
# routed database, both seen as drivers and signatures of nets

# a cell's function: the master's name without its drive strength and threshold voltage
proc cell_function {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  regsub {x[0-9]+(p[0-9]+)?f?$} $name {} name
  if {[regexp {^(HB[0-9]|BUF)$} $name]} {
    return BUF
  }
  if {$name eq "CKINVDC"} {
    return INV
  }
  return $name
}

proc is_sequential {function} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $function]
}

# pins of a master: direction of each signal pin, from the database's libraries
proc master_pins {master_name} {
  global master_pin_cache
  if {![info exists master_pin_cache($master_name)]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 101 "master $master_name is not in the database's libraries"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      dict set pins [$mterm getName] [$mterm getIoType]
    }
    set master_pin_cache($master_name) $pins
  }
  return $master_pin_cache($master_name)
}

# names as both netlists give them: no escapes
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# bits of a Verilog expression, most significant first: names, bit and part selects, constants and
# concatenations
proc expression_bits {text widths} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split_concatenation [string range $text 1 end-1]] {
      lappend bits {*}[expression_bits $part $widths]
    }
    return $bits
  }
  if {[regexp {^([0-9]+)'([bh])([0-9a-fA-FxXzZ]+)$} $text -> width base digits]} {
    set binary ""
    if {$base eq "h"} {
      foreach digit [split $digits ""] {
        if {[string is xdigit $digit]} {
          append binary [format %04b [expr {0x$digit}]]
        } else {
          append binary xxxx
        }
      }
    } else {
      set binary $digits
    }
    set binary [string range [string repeat 0 $width]$binary end-[expr {$width - 1}] end]
    set bits {}
    foreach digit [split $binary ""] {
      lappend bits [expr {$digit eq "1" ? "1'b1" : ($digit eq "0" ? "1'b0" : "1'bx")}]
    }
    return $bits
  }
  if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[\s*([0-9]+)\s*(:\s*([0-9]+)\s*)?\])?$} $text -> name select high - low]} {
    utl::error FLW 102 "netlist expression not understood: $text"
  }
  set name [string range [plain_name $name] 0 end]
  if {$select eq ""} {
    if {![dict exists $widths $name]} {
      return [list $name]
    }
    lassign [dict get $widths $name] high low
  } elseif {$low eq ""} {
    return [list "$name\[$high\]"]
  }
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set i $high} {$i != $low + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc split_concatenation {text} {
  set parts {}
  set depth 0
  set start 0
  set escaped 0
  for {set i 0} {$i < [string length $text]} {incr i} {
    set c [string index $text $i]
    if {$escaped} {
      if {[string is space $c]} {
        set escaped 0
      }
      continue
    }
    switch -- $c {
      "\\" { set escaped 1 }
      "\{" { incr depth }
      "\}" { incr depth -1 }
      "," {
        if {$depth == 0} {
          lappend parts [string range $text $start [expr {$i - 1}]]
          set start [expr {$i + 1}]
        }
      }
    }
  }
  lappend parts [string range $text $start end]
  return $parts
}

# reads a flat Verilog netlist into the arrays of design tag d: cell masters, cell pins (pin, bit,
# direction triples), each bit's driver (cell and pin, or "" and the port) and port directions
proc read_flat_netlist {d path} {
  global cell_master cell_pins net_driver port_direction port_net cells
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text

  # declarations, assigns and cells
  set widths {}
  set ports {}
  set assigns {}
  set instances {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement {} statement
    if {$statement eq "" || [string match module* $statement]} continue
    if {[regexp {^(input|output|inout|wire)\s+(\[\s*([0-9]+)\s*:\s*([0-9]+)\s*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $statement -> kind range high low name]} {
      set name [plain_name $name]
      if {$range ne ""} {
        dict set widths $name [list $high $low]
      }
      if {$kind ne "wire"} {
        lappend ports $kind $name
      }
    } elseif {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      lappend assigns $left $right
    } elseif {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} {
      lappend instances [plain_name $name] [plain_name $master] $body
    } else {
      utl::error FLW 103 "$path: statement not understood: [string range $statement 0 200]"
    }
  }

  # bits joined by assigns share one name: a constant's, else a port's
  array set rank {}
  foreach {kind name} $ports {
    foreach bit [expression_bits $name $widths] {
      set port_direction($d,$bit) $kind
      set rank($bit) 1
    }
  }
  array set alias {}
  foreach {left right} $assigns {
    foreach a [expression_bits $left $widths] b [expression_bits $right $widths] {
      while {[info exists alias($a)]} { set a $alias($a) }
      while {[info exists alias($b)]} { set b $alias($b) }
      if {$a eq $b} continue
      set rank_a [expr {[string match "1'b*" $a] ? 2 : [info exists rank($a)]}]
      set rank_b [expr {[string match "1'b*" $b] ? 2 : [info exists rank($b)]}]
      if {$rank_a >= $rank_b} {
        set alias($b) $a
      } else {
        set alias($a) $b
      }
    }
  }

  set cells($d) {}
  foreach {name master body} $instances {
    lappend cells($d) $name
    set cell_master($d,$name) $master
    set pins [master_pins $master]
    set list {}
    foreach {- pin expression} [regexp -all -inline {\.(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^()]*)\)} $body] {
      set bits [expression_bits $expression $widths]
      set count [llength $bits]
      for {set i 0} {$i < $count} {incr i} {
        set pin_name [expr {$count == 1 && [dict exists $pins $pin] ? $pin : "$pin\[[expr {$count - 1 - $i}]\]"}]
        if {![dict exists $pins $pin_name]} {
          utl::error FLW 104 "$path: $master has no pin $pin_name (cell $name)"
        }
        set bit [lindex $bits $i]
        while {[info exists alias($bit)]} { set bit $alias($bit) }
        set direction [dict get $pins $pin_name]
        lappend list $pin_name $bit $direction
        if {$direction eq "OUTPUT"} {
          set net_driver($d,$bit) [list $name $pin_name]
        }
      }
    }
    set cell_pins($d,$name) $list
  }

  # ports: an input drives its bit, an output reads the bit it is joined to
  foreach {kind name} $ports {
    foreach bit [expression_bits $name $widths] {
      set net $bit
      while {[info exists alias($net)]} { set net $alias($net) }
      set port_net($d,$bit) $net
      if {$kind eq "input"} {
        set net_driver($d,$net) [list "" $bit]
      }
    }
  }
}

# the database in the same arrays, under tag db; nets go by their database names
proc read_database_netlist {} {
  global cell_master cell_pins net_driver port_direction port_net cells db_inst
  set block [ord::get_db_block]
  set cells(db) {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set name [plain_name [$inst getName]]
    lappend cells(db) $name
    set db_inst($name) $inst
    set cell_master(db,$name) [$master getName]
    set list {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      set direction [[$iterm getMTerm] getIoType]
      lappend list $pin [$net getName] $direction
      if {$direction eq "OUTPUT"} {
        set net_driver(db,[$net getName]) [list $name $pin]
      }
    }
    set cell_pins(db,$name) $list
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bit [plain_name [$bterm getName]]
    set net [[$bterm getNet] getName]
    set port_direction(db,$bit) [string tolower [$bterm getIoType]]
    set port_net(db,$bit) $net
    if {[$bterm getIoType] eq "INPUT"} {
      set net_driver(db,$net) [list "" $bit]
    }
  }
}

# outputs of the functions for every input value, the k-th input of order taking bit k of the row
proc truth_table {expressions order} {
  set table ""
  for {set row 0} {$row < (1 << [llength $order])} {incr row} {
    set k 0
    foreach input $order {
      set v($input) [expr {($row >> $k) & 1}]
      incr k
    }
    foreach expression $expressions {
      append table [expr $expression]
    }
  }
  return $table
}

# inputs that can be exchanged without changing any output, from the Liberty functions: input to
# the first input of its class
proc symmetric_inputs {master} {
  global symmetric_cache
  if {[info exists symmetric_cache($master)]} {
    return $symmetric_cache($master)
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    utl::error FLW 106 "no Liberty cell $master"
  }
  set inputs {}
  dict for {pin direction} [master_pins $master] {
    if {$direction eq "INPUT"} {
      lappend inputs $pin
    }
  }
  set inputs [lsort $inputs]
  set functions {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port function] ne ""} {
      lappend functions [$port function]
    }
  }
  $ports finish
  # each function as a Tcl expression over the array v
  set expressions {}
  foreach function $functions {
    set expression [string map {* & + | ! !} $function]
    set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$v(\1)}]
    lappend expressions $expression
  }
  set count [llength $inputs]
  set reference [truth_table $expressions $inputs]
  set result {}
  foreach input $inputs {
    dict set result $input $input
  }
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $inputs $i]
    if {[dict get $result $a] ne $a} continue
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $inputs $j]
      set swapped [lreplace [lreplace $inputs $i $i $b] $j $j $a]
      if {[truth_table $expressions $swapped] eq $reference} {
        dict set result $b $a
      }
    }
  }
  set symmetric_cache($master) $result
  return $result
}

# a net's signature: the same number in every netlist for the same gates on the same register,
# macro, port and constant leaves. Buffers are transparent, drive strength and threshold voltage
# are ignored, and the inputs of a gate that the resizer may swap are taken in sorted order.
proc intern {key} {
  global signature_keys
  if {![info exists signature_keys($key)]} {
    set signature_keys($key) [array size signature_keys]
  }
  return $signature_keys($key)
}

proc net_signature {d net} {
  global signature_of net_driver cell_master cell_pins
  if {[info exists signature_of($d,$net)]} {
    if {$signature_of($d,$net) eq "busy"} {
      utl::error FLW 105 "combinational loop through net $net ($d)"
    }
    return $signature_of($d,$net)
  }
  if {$net eq "1'b0" || $net eq "1'b1"} {
    return [intern $net]
  }
  if {![info exists net_driver($d,$net)]} {
    set signature_of($d,$net) [intern undriven]
    return $signature_of($d,$net)
  }
  set signature_of($d,$net) busy
  lassign $net_driver($d,$net) cell pin
  if {$cell eq ""} {
    set id [intern "port $pin"]
  } else {
    set function [cell_function $cell_master($d,$cell)]
    set master [[ord::get_db] findMaster $cell_master($d,$cell)]
    if {$function eq "TIEHI"} {
      set id [intern "1'b1"]
    } elseif {$function eq "TIELO"} {
      set id [intern "1'b0"]
    } elseif {[is_sequential $function] || [$master isBlock]} {
      set id [intern "register $cell $pin"]
    } else {
      set classes [symmetric_inputs $cell_master($d,$cell)]
      set groups {}
      foreach {input bit direction} $cell_pins($d,$cell) {
        if {$direction ne "INPUT"} continue
        dict lappend groups [dict get $classes $input] [net_signature $d $bit]
      }
      if {$function eq "BUF"} {
        set id [lindex [dict values $groups] 0 0]
      } else {
        set key "$function $pin"
        foreach group [lsort [dict keys $groups]] {
          append key " $group:[join [lsort -integer [dict get $groups $group]] ,]"
        }
        set id [intern $key]
      }
    }
  }
  set signature_of($d,$net) $id
  return $id
}

# the points that the ECO compares: every input of a register, clock gate or macro but its clock
# and scan pins, and every output port but the scan outputs; key to signature
proc endpoint_signatures {d} {
  global cells cell_master cell_pins port_direction port_net
  set result {}
  foreach cell $cells($d) {
    set function [cell_function $cell_master($d,$cell)]
    set master [[ord::get_db] findMaster $cell_master($d,$cell)]
    if {!([is_sequential $function] || [$master isBlock])} continue
    foreach {pin bit direction} $cell_pins($d,$cell) {
      if {$direction ne "INPUT" || [is_clock_or_scan_pin $d $pin $bit]} continue
      dict set result "$cell $pin" [net_signature $d $bit]
    }
  }
  foreach {key kind} [array get port_direction $d,*] {
    set bit [string range $key [string length $d,] end]
    if {$kind ne "output" || [string match scan_* $bit]} continue
    dict set result "port $bit" [net_signature $d $port_net($d,$bit)]
  }
  return $result
}

# clock pins lead back, through buffers and inverters, to a clock gate or a clock port
proc is_clock_or_scan_pin {d pin bit} {
  global net_driver cell_master cell_pins
  if {$pin in {CLK SE SI} || [string match scan_* $pin]} {
    return 1
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![info exists net_driver($d,$bit)]} {
      return 0
    }
    lassign $net_driver($d,$bit) cell source
    if {$cell eq ""} {
      return [string match *clk $source]
    }
    set function [cell_function $cell_master($d,$cell)]
    if {$function eq "ICG"} {
      return 1
    }
    if {$function ni {BUF INV}} {
      return 0
    }
    foreach {input next direction} $cell_pins($d,$cell) {
      if {$direction eq "INPUT"} {
        set bit $next
      }
    }
  }
  return 0
}

# gates of the fan-in cones of nets, up to registers, macros, ports and constants
proc cone_cells {d bits} {
  global net_driver cell_master cell_pins
  set found [dict create]
  set seen [dict create]
  while {[llength $bits]} {
    set bits [lassign $bits bit]
    if {[dict exists $seen $bit] || ![info exists net_driver($d,$bit)]} continue
    dict set seen $bit 1
    lassign $net_driver($d,$bit) cell pin
    if {$cell eq "" || [dict exists $found $cell]} continue
    set master $cell_master($d,$cell)
    if {[is_sequential [cell_function $master]] || [[[ord::get_db] findMaster $master] isBlock]} continue
    dict set found $cell 1
    foreach {input next direction} $cell_pins($d,$cell) {
      if {$direction eq "INPUT"} {
        lappend bits $next
      }
    }
  }
  return [dict keys $found]
}

# points of the two designs proved equal on their combinational cones, whose leaves are the
# registers, macros and ports of the same names; points maps a point's name to its net in the revision and in the database. Returns
# the points not proved equal.
proc unproved_points {points path} {
  global net_driver cell_master cell_pins

  foreach d {rev db} {
    set starts($d) [lmap point [dict keys $points] {dict get $points $point $d}]
  }

  set leaves [dict create]
  set text ""
  foreach {d module} {rev gold db gate} {
    set names [dict create]
    set body ""
    set index 0
    set cell_index 0
    foreach cell [cone_cells $d $starts($d)] {
      set connections {}
      foreach {pin bit direction} $cell_pins($d,$cell) {
        lappend connections ".$pin\([miter_net $d $module $bit names leaves]\)"
      }
      append body "  $cell_master($d,$cell) ${module}_cell[incr cell_index] ([join $connections {, }]);\n"
    }
    set outputs {}
    foreach point [dict keys $points] {
      set output "point$index"
      lappend outputs "output $output"
      append body "  assign $output = [miter_net $d $module [dict get $points $point $d] names leaves];\n"
      incr index
    }
    dict set modules $module [list $outputs $body [dict values $names]]
  }
  foreach module {gold gate} {
    lassign [dict get $modules $module] outputs body wires
    set ports [concat [lmap leaf [dict values $leaves] {expr {"input $leaf"}}] $outputs]
    append text "module $module ([join $ports {, }]);\n"
    foreach wire $wires {
      append text "  wire $wire;\n"
    }
    append text $body "endmodule\n"
  }
  set handle [open $path.v w]
  puts -nonewline $handle $text
  close $handle

  # a miter with one comparison a point; ABC's fraig merges only what its SAT solver proves, so a
  # comparison left constant is proved
  set script ""
  foreach lib [corner_libs ss] {
    append script "read_liberty -ignore_miss_func $lib; "
  }
  append script "read_verilog $path.v; hierarchy; flatten; miter -equiv -flatten -make_outcmp gold gate miter; "
  append script "hierarchy -top miter; opt_clean; abc -g AND -script +strash;fraig; opt -full; opt_clean; "
  append script "write_verilog -noattr $path.proved.v"
  exec yosys -q -l $path.log -p $script
  set handle [open $path.proved.v]
  set proved [read $handle]
  close $handle
  set unproved {}
  set index 0
  foreach point [dict keys $points] {
    if {![regexp "assign cmp_point$index = 1'h1;" $proved]} {
      lappend unproved $point
    }
    incr index
  }
  return $unproved
}

# a net of the miter: a leaf shared by both designs, a constant, or a wire of one design
proc miter_net {d module bit names_var leaves_var} {
  upvar $names_var names $leaves_var leaves
  global net_driver cell_master
  if {$bit in {1'b0 1'b1 1'bx}} {
    return [expr {$bit eq "1'bx" ? "1'b0" : $bit}]
  }
  set leaf ""
  if {![info exists net_driver($d,$bit)]} {
    set leaf "undriven $d $bit"
  } else {
    lassign $net_driver($d,$bit) cell pin
    if {$cell eq ""} {
      set leaf "port $pin"
    } else {
      set master $cell_master($d,$cell)
      if {[is_sequential [cell_function $master]] || [[[ord::get_db] findMaster $master] isBlock]} {
        set leaf "register $cell $pin"
      }
    }
  }
  if {$leaf ne ""} {
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf "leaf[dict size $leaves]"
    }
    return [dict get $leaves $leaf]
  }
  if {![dict exists $names $bit]} {
    dict set names $bit "${module}_net[dict size $names]"
  }
  return [dict get $names $bit]
}

# each net's routing in a DEF, its segments in sorted order
proc def_routes {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 108 "$path has no NETS section"
  }
  set routes [dict create]
  foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    set at [string first "+ ROUTED" $entry]
    if {$at < 0} {
      dict set routes $name {}
      continue
    }
    regsub -all {\s+} [string range $entry [expr {$at + 8}] end] " " routing
    dict set routes $name [lsort [split [string map {" NEW " "\n"} $routing] "\n"]]
  }
  return $routes
}
