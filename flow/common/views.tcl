source [file dirname [info script]]/setup.tcl
set_thread_count $::env(THREADS)
load_stage $::env(VIEW_STAGE)
estimate_parasitics -placement

# TIMING VIEW
# write_timing_model counts source latency into the arcs, so it is taken out.
set corner [lindex $corners 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
