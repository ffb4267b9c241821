# a tree buffer left without loads by the clock edits goes, and with it any buffer above it left
# the same way; the router stops on a net with a driver alone (DRT-0222 on 20 of them in the top's
# first trial, and on two of the engine's tree nodes whose leaves all moved in run 46)
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![clock_buffer $inst]} continue
      set net [[$inst getFirstOutput] getNet]
      if {[llength [$net getBTerms]]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set net [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}
