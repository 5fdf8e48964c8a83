source [file dirname [info script]]/platform.tcl
set flow_dir [file normalize [file dirname [info script]]/..]
set root_dir [file dirname $flow_dir]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set mode $::env(STAGE_MODE)
set corner $::env(CORNERS)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1140

# LIBRARIES
# The kit's clock gates pass a clock edge only while ENA or SE toggles, so in shift, with SE held
# at 1, OpenSTA would leave every gated register unclocked. As in sign-off, the gates' arcs are
# read from a copy of the sequential library without that condition.
set kit [dict get {slow SS typical TT fast FF} $corner]
file mkdir $build_dir/liberty
foreach flavour {L SL} {
  foreach lib [cell_libs $kit $flavour] {
    if {[string match *_SEQ_* $lib]} {
      set copy $build_dir/liberty/${mode}_${corner}_[file tail $lib]
      exec sed -E {s/^( *)when : "\(ENA\) \+ \(!ENA \* SE\)";$/\1/} $lib > $copy
      if {![catch {exec grep -c {when : "(ENA) + (!ENA \* SE)"} $copy}]} {
        error "stage timing: the clock gates' condition is still in $copy"
      }
      set lib $copy
    }
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
if {$design eq "ola_top"} {
  read_liberty $::env(TILE_DIR)/ola_tile_$corner.lib
  foreach name $sram_masters {
    read_liberty [sram_lib $name]
  }
}

# One mode at one corner, read as sign-off reads a layout: the committed SDC alone, without the
# flow's free scan_en and margins, clocks propagated, and the SPEF read again after the SDC.
# A flow session that starts this one passes on its own free scan_en and view settings.
unset -nocomplain ::env(OLA_SCAN_FREE) ::env(OLA_NO_DRIVERS)
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root_dir/constraints/$design.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(STAGE_SPEF)

