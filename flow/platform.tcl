# ASAP7 kit settings
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set lib_dir $::env(LIB_DIR)
set threads $::env(THREADS)

# Threshold-voltage flavours, main one first
set vt_flavours {L R SL}
set main_vt L

# Liberty of one corner (SS or FF), every flavour, gzip files unpacked into the build tree
proc corner_libs {corner} {
  global vt_flavours kit_lib_dir lib_dir
  set libs {}
  foreach vt $vt_flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      lappend libs $lib_dir/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib
    }
    lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

# Technology and cell LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Memory macros, typical view only
set macro_names {fakeregfile_64x64 fakeregfile_32x46}
set macro_lefs [lmap name $macro_names {string cat $platform_dir/lef/$name.lef}]
set macro_libs [lmap name $macro_names {string cat $kit_lib_dir/$name.lib}]

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin; scan flops and clock gates are placed on purpose only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL*}

# Named cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set clock_gate_cell ICGx1_ASAP7_75t_L
set port_driver BUFx4_ASAP7_75t_L

# Placement grid: sites are 0.054 um wide, rows 0.27 um high, M5 tracks 0.048 um apart
set site_width 0.054
set row_height 0.27
set macro_grid_x 0.432
set macro_grid_y 0.54
