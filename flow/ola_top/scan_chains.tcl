# Chain 15 holds the aclk flip-flops. Chains 0 to 14 share the clk flip-flops and the tiles' 32
# chains: tile chain k goes to chain k mod 15, and the top's flip-flops, taken from west to east,
# bring every chain to the same length.
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ola_tile"} {
    lappend tiles [list $inst {*}[inst_center $inst]]
  }
}
set segments {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $tiles]] {
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend segments [list [lindex $entry 0] "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
}
set tile_chain_length 0
set length_file $::env(TILE_DIR)/reports/scan_chains.txt
set channel [open $length_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain \S+ \S+ (\d+)} $line -> count]} {
    set tile_chain_length [expr {max($tile_chain_length, $count)}]
  }
}
close $channel

set flops {}
foreach inst [scan_flops clk] {
  lappend flops [list $inst {*}[inst_center $inst]]
}
set flops [lmap entry [lsort -integer -index 1 $flops] {lindex $entry 0}]
set chain_count 15
set total [expr {[llength $flops] + [llength $segments] * $tile_chain_length}]
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set own_segments {}
  for {set index $chain} {$index < [llength $segments]} {incr index $chain_count} {
    lappend own_segments [lindex $segments $index]
  }
  set share [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  set take [expr {max(0, $share - [llength $own_segments] * $tile_chain_length)}]
  if {$chain == $chain_count - 1} {
    set take [expr {[llength $flops] - $next}]
  }
  set own_flops [lrange $flops $next [expr {$next + $take - 1}]]
  incr next $take
  lappend chains [concat [lindex [order_chains_by_band $own_flops 1] 0] $own_segments]
}
lappend chains [lindex [order_chains_by_band [scan_flops aclk] 1] 0]

set ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $chains $chain]
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
write_chains $build_dir/reports/scan_chains.txt $chains $ports
