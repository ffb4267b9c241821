source flow/common.tcl
load_stage 3_macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# bit k of every stream in turn
proc interleave {args} {
  set bits {}
  set width [llength [lindex $args 0]]
  for {set i 0} {$i < $width} {incr i} {
    foreach stream $args {
      lappend bits [lindex $stream $i]
    }
  }
  return $bits
}

# pins spread evenly from one point of an edge to another, on the given layers in turn, each on a track
set placed {}
proc place_edge {pins side layers from to} {
  global block tech dbu die_width die_height placed
  set count [llength $pins]
  set pitch [expr {($to - $from) / $count}]
  set used {}
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $pins $i]
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set want [expr {round(($from + ($i + 0.5) * $pitch) * $dbu)}]
    if {$side in {north south}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set best ""
    foreach track $tracks {
      if {[dict exists $used $layer_name,$track]} continue
      if {$best eq "" || abs($track - $want) < abs($best - $want)} {
        set best $track
      }
    }
    dict set used $layer_name,$best 1
    set along [expr {double($best) / $dbu}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set depth [expr {4 * $width}]
    switch $side {
      north { set location [list $along $die_height]; set size [list $width $depth] }
      south { set location [list $along 0]; set size [list $width $depth] }
      east { set location [list $die_width $along]; set size [list $depth $width] }
      west { set location [list 0 $along]; set size [list $depth $width] }
    }
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 2 "pin plan names $name, which the design does not have"
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
  }
}

switch $level {
  egu_bank {
    # ingress on the north edge, bit k of the five streams side by side, all on M3: banks 2 and 3
    # are mirrored, and no mirror line keeps both the M3 and the M5 track grids on their tracks.
    # The row fields (bits 128 to 159) and the control pins sit mid-edge, because the row table
    # that compares them made the north-east corner overflow in global routing at the edge's end.
    set streams {}
    for {set p 0} {$p < 5} {incr p} {
      set flit [bus in_flit$p 176]
      lappend streams [concat [lrange $flit 0 63] [lrange $flit 128 159] [lrange $flit 64 127] [lrange $flit 160 175]]
    }
    set bits [interleave {*}$streams]
    set control [concat [bus in_valid 5] [bus in_credit 5]]
    set ingress [concat [lrange $bits 0 399] $control [lrange $bits 400 end]]
    place_edge $ingress north {M3} $core_margin [expr {$die_width - $core_margin}]

    # egress on the east edge, toward the engine, below the router strip's overflow band
    set egress [concat out_req [bus out_hdr 39] out_take out_pull out_valid [bus out_data 128] done_valid [bus done_slot 4]]
    place_edge $egress east {M4} 20 [expr {$die_height - 30}]

    # clock, reset, spares and scan at the middle of the south edge
    set middle [expr {$die_width / 2}]
    place_edge {clk} south {M3} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
    set west_side [concat rst_n [bus spare_in 4] [bus spare_out 4]]
    set east_side [concat scan_en [bus scan_in 4] [bus scan_out 4]]
    place_edge $west_side south {M3} [expr {$middle - 6}] [expr {$middle - 1}]
    place_edge $east_side south {M3} [expr {$middle + 1}] [expr {$middle + 6}]
  }
  egu_engine {
    # banks 0 and 1 on the west edge, 2 and 3 on the east, in the banks' egress band
    foreach b {0 1 2 3} {
      set side($b) [concat bank${b}_req [bus bank${b}_hdr 39] bank${b}_take bank${b}_pull bank${b}_valid \
        [bus bank${b}_data 128] bank${b}_done_valid [bus bank${b}_done_slot 4]]
    }
    place_edge [interleave $side(0) $side(1)] west {M4} 20 [expr {$die_height - 30}]
    place_edge [interleave $side(3) $side(2)] east {M4} 20 [expr {$die_height - 30}]

    # broadcast and configuration on the north edge
    set north [concat bcast_valid [bus bcast_flit 176] bcast_ready bcast_sent cfg_valid [bus cfg_lr 32] [bus cfg_eps 32]]
    place_edge $north north {M3 M5} $core_margin [expr {$die_width - $core_margin}]

    # memory on the south edge, with clock, reset, spares and scan at the middle
    set middle [expr {$die_width / 2}]
    set read [concat mem_req_valid [bus mem_req_row 32] [bus mem_req_dims 2] mem_req_state mem_req_ready \
      mem_rsp_valid [bus mem_rsp_data 128] mem_rsp_ready]
    set write [concat mem_wr_valid [bus mem_wr_row 32] [bus mem_wr_beat 5] [bus mem_wr_data 128] mem_wr_last \
      mem_wr_ready mem_wr_sent]
    set misc [concat rst_n [bus spare_in 4] [bus spare_out 4] scan_en [bus scan_in 4] [bus scan_out 4]]
    place_edge $read south {M3 M5} $core_margin [expr {$middle - 4}]
    place_edge [concat [lrange $misc 0 8] clk [lrange $misc 9 end]] south {M3 M5} [expr {$middle - 4}] [expr {$middle + 4}]
    place_edge $write south {M3 M5} [expr {$middle + 4}] [expr {$die_width - $core_margin}]
  }
  egu {
    # links and broadcast on the north edge, above the router strip
    foreach group {link0 link1 bcast link2 link3} {
      set flit [expr {$group eq "bcast" ? "bcast_flit" : "${group}_flit"}]
      set port($group) [concat ${group}_valid [bus $flit 176] ${group}_credit]
    }
    set segment [expr {($die_width - 2 * $edge_margin) / 5}]
    set x $edge_margin
    foreach group {link0 link1 bcast link2 link3} {
      place_edge $port($group) north {M5 M7} $x [expr {$x + $segment}]
      set x [expr {$x + $segment}]
    }

    # local port west of the clock, memory east of it, on the south edge
    set middle [expr {$die_width / 2}]
    set local [concat local_valid [bus local_flit 176] local_credit]
    set memory [concat mem_req_valid [bus mem_req_row 32] [bus mem_req_dims 2] mem_req_state mem_req_ready \
      mem_rsp_valid [bus mem_rsp_data 128] mem_rsp_ready \
      mem_wr_valid [bus mem_wr_row 32] [bus mem_wr_beat 5] [bus mem_wr_data 128] mem_wr_last mem_wr_ready]
    place_edge $local south {M5 M7} $edge_margin [expr {$middle - 3}]
    place_edge {rst_n clk} south {M5} [expr {$middle - 1}] [expr {$middle + 1}]
    place_edge $memory south {M5 M7} [expr {$middle + 3}] [expr {$die_width - $edge_margin}]

    # ring and scan on the west edge
    set ring [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 48] ring_out_valid [bus ring_out_data 48]]
    set scan [concat scan_en [bus scan_in 5] [bus scan_out 5]]
    place_edge [concat $ring $scan] west {M4 M6} $south_strip [expr {$die_height - $router_strip}]
  }
}

# every pin has its place in the plan
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni $placed} {
    utl::error FLW 3 "pin $name has no place in the pin plan"
  }
}

save_stage 4_pins
