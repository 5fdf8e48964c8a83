source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/ola_tile/setup.tcl
set_thread_count $::env(THREADS)

read_physical
read_verilog $build_dir/1_synth.v
link_design ola_tile
read_sdc $sdc_file

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$tile_width - $core_margin_x}] [expr {$tile_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLIP-FLOPS
puts "scan flip-flops: [replace_with_scan_flops scan_en]"

# PINS
# The broadcast and coefficient buses spread over the west edge in bit order from the south, so
# that each bit meets its row of the slices. Controls, clock and reset sit at mid height, and
# each scan chain's pins at the west end of its band. Terms leave the east edge in bit order.
set col_bits [llength [get_ports col_data*]]
set west {}
for {set bit 0} {$bit < $col_bits} {incr bit} {
  lappend west [list "col_data\[$bit\]" [expr {($bit + 0.5) / $col_bits}]]
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west [list "coef_data\[$bit\]" [expr {($bit + 0.5) / 32 + 0.0001}]]
}
set middle {col_valid col_row_start col_zone_start clk rst_n scan_en coef_valid
  coef_index[0] coef_index[1] coef_index[2]}
foreach name $middle {
  lappend west [list $name [expr {0.47 + 0.006 * [lsearch $middle $name]}]]
}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend west [list "scan_in\[$chain\]" [expr {($chain + 0.75) / 4}]]
  lappend west [list "scan_out\[$chain\]" [expr {($chain + 0.25) / 4}]]
}
place_edge_pins west M4 [order_by_key $west] 1.0 [expr {$tile_height - 1.0}]

set east {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend east [list "term_data\[$bit\]" [expr {($bit + 0.5) / 16}]]
}
lappend east [list term_valid 0.5]
place_edge_pins east M4 [order_by_key $east] 1.0 [expr {$tile_height - 1.0}]

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
source $flow_dir/ola_tile/pdn.tcl

report_design_area
save_stage 2_floorplan
