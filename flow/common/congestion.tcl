# CONGESTION MAP
# Routes a level's final global-route database again with its own layers and adjustments, and dumps
# the global router's congestion map (each gcell's demand against its capacity, in %) and the
# macros' outlines for scripts/congestion_picture.py. The heat maps fill only in the GUI, so this
# runs under xvfb-run with openroad -gui; a map with no data fails.
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/built.tcl
source $flow_dir/$design/setup.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer value} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $value
}
global_route -congestion_iterations 30
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(MAP_CSV)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $::env(MAP_MACROS) w]
set die [$block getDieArea]
puts $channel [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "macro %.3f %.3f %.3f %.3f %s" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [[$inst getMaster] getName]]
  }
}
close $channel
puts "congestion map written"
exit
