# Four chains, one for each quarter of the tile's height, with their pins on the west edge.
set chains [order_chains_by_band [scan_flops clk] 4]
set ports {}
for {set chain 0} {$chain < 4} {incr chain} {
  stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $chains $chain]
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
write_chains $build_dir/reports/scan_chains.txt $chains $ports
