source flow/common.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]

proc size_of {name} {
  global block dbu
  set master [[$block findInst $name] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

switch $level {
  egu_bank {
    # one column on the west edge, pins turned east toward the logic
    lassign [size_of [lindex $macros 0]] width height
    set column [expr {[llength $macros] * $height}]
    set y [expr {$core_bottom + [snap [expr {($core_top - $core_bottom - $column) / 2}] $row_height]}]
    foreach name $macros {
      place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
      set y [expr {$y + $height}]
    }
  }
  egu_engine {
    # back to back at the centre, each facing its half of the block
    lassign [size_of [lindex $macros 0]] width height
    set middle [snap [expr {($core_left + $core_right) / 2}] $site_width]
    set y [expr {$core_bottom + [snap [expr {($core_top - $core_bottom - $height) / 2}] $row_height]}]
    place_macro -macro_name [lindex $macros 0] -location [list [expr {$middle - $width}] $y] -orientation R0 -exact
    place_macro -macro_name [lindex $macros 1] -location [list $middle $y] -orientation MY -exact
  }
  egu {
    # west to east: bank 0, bank 1, the engine, banks 2 and 3 mirrored
    set banks {}
    foreach name $macros {
      switch [[[$block findInst $name] getMaster] getName] {
        egu_bank { lappend banks $name }
        egu_engine { set engine $name }
      }
    }
    set x $edge_margin
    foreach name [list {*}[lrange $banks 0 1] $engine {*}[lrange $banks 2 3]] {
      set orient [expr {$name in [lrange $banks 2 3] ? "MY" : "R0"}]
      place_macro -macro_name $name -location [list $x $south_strip] -orientation $orient
      set x [expr {$x + [lindex [size_of $name] 0] + $channel}]
    }
  }
}

# every macro pin on an M4 track: rows put a macro's origin on a 270 nm grid, and pins off the
# 48 nm track grid get no planar access in detailed routing (DRT-0255)
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks [lsort -integer [[$block findTrackGrid $m4] getGridY]]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
foreach name $macros {
  set inst [$block findInst $name]
  set offset ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} continue
        set centre [expr {([lindex [$inst getLocation] 1] * 2 + [$box yMin] + [$box yMax]) / 2}]
        set offset [expr {($centre - $m4_first) % $m4_pitch}]
        break
      }
      if {$offset ne ""} break
    }
    if {$offset ne ""} break
  }
  if {$offset eq ""} continue
  # the box is in the master's frame; orientations used here keep y, so the shift holds
  set shift [expr {$offset <= $m4_pitch / 2 ? -$offset : $m4_pitch - $offset}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  puts [format "%s moved %+d nm onto the M4 tracks" $name [expr {$shift * 1000 / $dbu}]]
}

# each macro fixed, with a hard keep-out of one halo around it
set halo [expr {round($macro_halo * $dbu)}]
foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set keepout [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# rows stop a halo short of every macro; taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_macros
