# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Standard cells of one threshold flavour (L, SL, R) at one corner (SS, TT, FF).
proc cell_libs {corner flavour} {
  global lib_dir
  set vt [dict get {L LVT SL SLVT R RVT} $flavour]
  list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc cell_lef {flavour} {
  global platform_dir
  return $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# SRAM macros, typical view only
set sram_masters {fakeram_32x46 fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
proc sram_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}
proc sram_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}

# CELL CHOICE
# The platform bars the fractional-drive cells for routability. DFFHQx4 has no scan twin, so
# synthesis maps flip-flops to DFFHQN, which are swapped to SDFH before placement.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synth_dont_use [concat $dont_use_cells {SDF* ICG*}]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
