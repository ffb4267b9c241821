# facts of one database for the own checks, one tab-separated row each, ending with "end"

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(CHECK_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CHECK_OUT) w]

proc row {args} {
  puts $::out [join $args \t]
}

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box {shape} {
  return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
}

row block [$block getName] $dbu
row die {*}[box [$block getDieArea]]
row core {*}[box [$block getCoreArea]]

# instances by master, placed or not
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr all $name
  if {[$inst isPlaced]} {
    dict incr placed $name
  }
  if {[$master isBlock]} {
    row macro [$inst getName] $name [$inst getOrient] {*}[box [$inst getBBox]]
  }
}
foreach name [lsort [dict keys $all]] {
  set master [[ord::get_db] findMaster $name]
  set count_placed [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0}]
  row master $name [$master getType] [$master isBlock] [$master isFiller] [dict get $all $name] $count_placed
}

# signal pins: the die edge each touches, or inside
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    row pin [$bterm getName] unplaced -
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$shape yMax] >= [$die yMax]} {
    set side north
  } elseif {[$shape yMin] <= [$die yMin]} {
    set side south
  } elseif {[$shape xMax] >= [$die xMax]} {
    set side east
  } elseif {[$shape xMin] <= [$die xMin]} {
    set side west
  } else {
    set side inside
  }
  row pin [$bterm getName] $side [[$shape getTechLayer] getName]
}

row end
close $out
