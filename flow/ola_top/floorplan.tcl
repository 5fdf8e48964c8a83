source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/ola_top/setup.tcl
set_thread_count $::env(THREADS)

read_physical
read_verilog $build_dir/1_synth.v
link_design ola_top
read_sdc $sdc_file

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLIP-FLOPS
puts "scan flip-flops: [replace_with_scan_flops scan_en]"

# MACROS
set block [ord::get_db_block]
proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      return [$inst getName]
    }
  }
  error "no macro matches $pattern"
}
proc place_fixed {pattern x y orient} {
  set name [macro_named $pattern]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Tiles 2c and 2c+1 share column c, whose first reduction level adds them in the spine.
proc tile_pattern {index} {
  string map {[ \\[ ] \\]} "u_tile\[$index\]"
}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_band + $column * ($tile_width + $channel)}]
  place_fixed [tile_pattern [expr {2 * $column}]] $x $north_row_y R0
  place_fixed [tile_pattern [expr {2 * $column + 1}]] $x $south_row_y MX
}

# Positions are rounded to the site grid in x. An SRAM's y is a whole number of M4 tracks, so that
# its M4 pins lie centered on the tracks: the router met pins off the grid with DRT-0418 at the
# kernel RAM and four line buffers, and stopped with DRT-0255 at the line buffers (run top-9).
proc down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}
proc up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}
proc macro_size {pattern} {
  set master [[[ord::get_db_block] findInst [macro_named $pattern]] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
set spine_bottom [expr {$south_row_y + $tile_height}]
set east_edge [expr {$die_width - $core_margin - 0.5}]

# Line buffers in the west band, four on each side of the spine with the raster's path between
# them, mirrored so that their pins face the feeder and the array.
lassign [macro_size u_line0.*] line_width line_height
set track 0.048
set line_pitch [up [expr {$line_height + 2.03}] $track]
set north_y [up [expr {$north_row_y + 0.5}] $track]
set south_y [down [expr {$spine_bottom - 0.5 - $line_height}] $track]
for {set bank 0} {$bank < 4} {incr bank} {
  place_fixed "u_line$bank.*" 2.16 [expr {$north_y + $bank * $line_pitch}] MY
  place_fixed "u_line[expr {$bank + 4}].*" 2.16 [expr {$south_y - $bank * $line_pitch}] MY
}

# Overlap banks in a row across the spine at the east edge, about 3 um apart, and the kernel RAM
# below them, with their pins toward the logic on their west. The window RAM sits under the
# keep-out.
lassign [macro_size u_overlap_bank0.*] bank_width bank_height
set bank_pitch 11.34
set bank_x [down [expr {$east_edge - $bank_width - 3 * $bank_pitch}] 0.054]
set bank_y [down [expr {$spine_center - $bank_height / 2}] $track]
for {set bank 0} {$bank < 4} {incr bank} {
  place_fixed "u_overlap_bank$bank.*" [expr {$bank_x + $bank * $bank_pitch}] $bank_y R0
}
lassign [macro_size u_kernel.*] kernel_width kernel_height
set kernel_x [down [expr {$east_edge - $kernel_width}] 0.054]
place_fixed "u_kernel.*" $kernel_x [up [expr {$core_margin + 1.35}] $track] R0
lassign [macro_size u_window.*] window_width window_height
place_fixed "u_window.*" [down [expr {$east_edge - $window_width}] 0.054] \
  [down [expr {$die_height - $keepout - 2.0 - $window_height}] $track] R0

# KEEP-OUT
# Nothing of ours is placed or routed below M8 in the northeast corner, which the chip gives to
# its process and temperature monitor.
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
create_blockage -region $keepout_box
set dbu [$block getDbUnitsPerMicron]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
    {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
}

# PINS
# Raster at the spine's height on the west edge, intensity at the spine's height on the east
# edge, AXI under the east band's logic on the south edge with its clock and reset, the core
# clock and reset under the middle of the array, and scan on the west half of the north edge.
set raster [concat rin_valid rin_ready [bus_bits rin_data 48]]
place_edge_pins west M4 $raster [expr {$spine_center - 5.5}] [expr {$spine_center + 5.5}]
set intensity [concat iout_valid iout_ready [bus_bits iout_data 64]]
place_edge_pins east M4 $intensity [expr {$spine_center - 6.0}] [expr {$spine_center + 6.0}]

set axi {}
foreach port [get_ports s_axi_*] {
  lappend axi [get_property $port name]
}
set axi [lsort -dictionary $axi]
place_edge_pins south M5 [concat aclk aresetn $axi] [expr {$east_band_x + 1.0}] [expr {$kernel_x - 2.0}]
place_edge_pins south M5 {clk rst_n} [expr {$die_width / 2 - 3.0}] [expr {$die_width / 2 + 3.0}]

set scan [list scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins north M5 $scan 30.0 110.0

# ROWS AND TAPS
# Rows stop where the macro grids' halo begins ($macro_halo, pdn.tcl), since the core grid puts no
# via on a rail inside it: the rails of the five rows within 2 um above the overlap banks had no
# M2-M3 via from x 240 um to the east edge, and their cells saw 11.1% of static drop (sign-off run
# 4). The halo leaves no rows in the 3 um gaps between the overlap banks, which the straps can't
# reach either. Rows that run into the keep-out end at its west edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepout_x [expr {round([lindex $keepout_box 0] * $dbu)}]
set keepout_y [expr {round([lindex $keepout_box 1] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $keepout_y && [$box xMax] > $keepout_x} {
    lassign [list [$row getName] [$row getSite] [$row getOrient] [$row getOrigin] [$row getSpacing]] \
      name site orient origin spacing
    odb::dbRow_destroy $row
    set sites [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
  }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source $flow_dir/ola_top/pdn.tcl

report_design_area
save_stage 2_floorplan
