# ASAP7 kit settings

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $::env(KIT_LIB_DIR)

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rc_script $kit_dir/setRC.tcl
set tracks_script $kit_dir/openRoad/make_tracks.tcl

# Vt flavours, as the cell names end
set vt_suffix {LVT L RVT R SLVT SL}

# Corner names and their Liberty conditions
set corner_tag {ss SS tt TT ff FF}

# Keep the thin cells out, and the flop without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

proc kit_cell_lefs {vts} {
  global kit_dir vt_suffix
  set lefs {}
  foreach vt $vts {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  return $lefs
}

# Gunzipped run-time copies, made by the Makefile
proc kit_libs {vts corner} {
  global kit_lib_dir corner_tag
  set tag [dict get $corner_tag $corner]
  set libs {}
  foreach vt $vts {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      lappend libs $kit_lib_dir/asap7sc7p5t_[format $group $vt $tag].lib
    }
  }
  return $libs
}

proc macro_lefs {masters} {
  global kit_dir
  return [lmap master $masters { string cat $kit_dir/lef/$master.lef }]
}

proc macro_libs {masters} {
  global kit_dir
  return [lmap master $masters { string cat $kit_dir/lib/NLDM/$master.lib }]
}
