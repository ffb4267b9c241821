source flow/common.tcl
load_stage 4_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "egu"} {
  # partition grid ends at M5, whose straps are the block's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # SRAM supply pins are M4 bars under the M5 straps
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  source flow/pdn_top.tcl
}

pdngen
if {$level eq "egu"} {
  odb::dbObstruction_destroy $strip_keepout
}

save_stage 5_pdn
