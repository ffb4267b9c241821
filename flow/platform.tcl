# kit views, read in place; Liberty from the run-time copies under build/platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib build/platform/lib

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeram_256x64.lef]

# LVT first: it gives the flops, ties and clock buffers
set vt_tags {L R SL}
set synth_vt_tags {L R}

# setup at SS, hold at FF
set corners {ss ff}
set corner_key {ss SS ff FF tt TT}

proc corner_libs {corner {tags ""}} {
  global platform_lib corner_key vt_tags
  if {$tags eq ""} {
    set tags $vt_tags
  }
  set key [dict get $corner_key $corner]
  set files {}
  foreach tag $tags {
    lappend files $platform_lib/asap7sc7p5t_AO_${tag}VT_${key}_nldm_211120.lib
    lappend files $platform_lib/asap7sc7p5t_INVBUF_${tag}VT_${key}_nldm_220122.lib
    lappend files $platform_lib/asap7sc7p5t_OA_${tag}VT_${key}_nldm_211120.lib
    lappend files $platform_lib/asap7sc7p5t_SEQ_${tag}VT_${key}_nldm_220123.lib
    lappend files $platform_lib/asap7sc7p5t_SIMPLE_${tag}VT_${key}_nldm_211120.lib
  }
  return $files
}

# the SRAM macros have a typical view only
set macro_libs [list \
  $platform_lib/fakeregfile_128x64.lib \
  $platform_lib/fakeram_256x64.lib]

# weak cells, scan flops and clock gates stay out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN*}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
