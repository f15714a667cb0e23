# ASAP7 views and cell lists, shared by yosys and openroad sessions

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Vt flavours by file tag and cell suffix
set vt_suffix [dict create LVT L RVT R SLVT SL]

proc vt_lef {vt} {
  global platform_dir vt_suffix
  return $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# logic libraries of one Vt at SS, TT or FF
proc vt_libs {vt corner} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
}

proc corner_libs {vts corner} {
  set files {}
  foreach vt $vts {
    lappend files {*}[vt_libs $vt $corner]
  }
  return $files
}

proc cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    lappend files [vt_lef $vt]
  }
  return $files
}

# Cells kept out of mapping and repair. DFFHQx4 and the other flops and
# latches here have no SDFH twin, so the scan swap could not reach them.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFL*_ASAP7*
  DFFASRHQN*_ASAP7*
  DHL*_ASAP7*
  DLL*_ASAP7*
  SDF*_ASAP7*
  ICG*_ASAP7*
}

# Delay cells for hold repair only. The list above bars them with the other
# *xp* cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set fill_cell_stems {FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_}

set tap_cell_stem TAPCELL_ASAP7_75t_
set tie_high_stem TIEHIx1_ASAP7_75t_
set tie_low_stem TIELOx1_ASAP7_75t_
set buffer_stem BUFx2_ASAP7_75t_

set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl
