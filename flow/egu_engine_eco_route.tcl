# the leaf moves are undone here. In the rebuilt engine (run 46) they took 8 leaves off
# clkbuf_6_26 and clkbuf_6_27 at least 15 ps sooner, so that the flops behind them launched early
# into the input queue's entries: hold went from -12.9 ps to -60.5 ps at 656 endpoints, and the
# 476 hold buffers this stage then added beside the west ports left 216 routing markers that two
# marker rounds reproduced exactly
set leaf_nets [dict create]
dict for {name pins} $pins_before {
  foreach pin $pins {
    if {[string match clkbuf_leaf_*/A $pin]} {
      dict set leaf_nets [string range $pin 0 end-2] $name
    }
  }
}
set leaves_undone 0
dict for {leaf name} $leaf_nets {
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  if {[[$input getNet] getName] eq $name} continue
  $input disconnect
  $input connect [$block findNet $name]
  incr leaves_undone
}
set leaves_moved 0
utl::info FLW 170 "$leaves_undone clock leaf moves undone"

# tree nodes left without loads by the leaf moves, should any stay
source flow/clock_idle.tcl
set idle_buffers [remove_idle_clock_buffers]
utl::info FLW 159 "$idle_buffers clock buffers left without loads removed"
if {$leaves_undone || $idle_buffers} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/eco_route.spef
  }
}
