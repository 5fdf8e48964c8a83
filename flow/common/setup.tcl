source [file dirname [info script]]/platform.tcl

set flow_dir [file normalize [file dirname [info script]]/..]
set root_dir [file dirname $flow_dir]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# The flow times the functional mode with scan_en free.
set ::env(OLA_SCAN_FREE) 1
set sdc_file $root_dir/constraints/$design.sdc

# MESSAGES
# The kit's Liberty has timing groups on output pins (STA-1212), the RVT cells have no LEF here
# and are dont-use by design (ORD-2056), and each SRAM's one view is read for both corners
# (STA-1140).
suppress_message STA 1212
suppress_message ORD 2056
suppress_message STA 1140

# LIBRARIES
# Setup is repaired at SS and hold at FF, as sign-off judges them. LVT is the main flavour and SLVT
# is allowed only in timing repair. The RVT buffer library is read for the SDC's driving cell.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set kit [dict get {slow SS typical TT fast FF} $corner]
  foreach lib [concat [cell_libs $kit L] [cell_libs $kit SL]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
  # The SRAMs have only a typical view, which serves both corners.
  if {$design eq "ola_top"} {
    read_liberty -corner $corner $::env(TILE_DIR)/ola_tile_$corner.lib
    foreach name $sram_masters {
      read_liberty -corner $corner [sram_lib $name]
    }
  }
}

proc read_physical {} {
  global tech_lef sram_masters design
  read_lef $tech_lef
  read_lef [cell_lef L]
  read_lef [cell_lef SL]
  if {$design eq "ola_top"} {
    foreach name $sram_masters {
      read_lef [sram_lef $name]
    }
    read_lef $::env(TILE_DIR)/ola_tile.lef
  }
}

proc restrict_cells {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  set_dont_use *_ASAP7_75t_R
  set_dont_use *_ASAP7_75t_SL
}

proc allow_slvt {} {
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use *x1p*_ASAP7_75t_SL
  set_dont_use *xp*_ASAP7_75t_SL
}

# Hold repair may take a level's delay cells (hold_delay_cells in its setup), which the platform's
# list of cells not to use bars with the rest of *xp*. They are barred again after the repair, so
# that setup repair never picks them.
proc repair_hold {args} {
  global hold_delay_cells
  if {[info exists hold_delay_cells]} {
    foreach pattern $hold_delay_cells {
      unset_dont_use $pattern
    }
  }
  repair_timing -hold {*}$args
  if {[info exists hold_delay_cells]} {
    foreach pattern $hold_delay_cells {
      set_dont_use $pattern
    }
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Reads a stage database and the constraints.
proc load_stage {name} {
  global build_dir sdc_file
  read_db $build_dir/$name.odb
  read_sdc $sdc_file
  set_parasitics
  restrict_cells
  pad_cells
}

# A level may keep free sites beside every cell in detailed placement (placement_padding in its setup).
proc pad_cells {} {
  if {[info exists ::placement_padding]} {
    set_placement_padding -global -left $::placement_padding -right $::placement_padding
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
