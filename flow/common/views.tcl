source [file dirname [info script]]/setup.tcl
set_thread_count $::env(THREADS)

# A routed stage is timed with its tree and extracted wires, a placed one with estimates.
if {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)} {
  source $flow_dir/common/built.tcl
  load_built_stage $::env(VIEW_STAGE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules

  # Extraction alone leaves the timer without wires: the views came out up to 126 ps fast on
  # clock-to-output and 33 ps short on the tree. The SPEF is written and read back first.
  set spef $build_dir/logs/views_$::env(CORNERS).spef
  write_spef $spef
  if {![file isfile $spef]} {
    error "views: write_spef wrote nothing, since no parasitics were extracted"
  }
  read_spef $spef
} else {
  load_stage $::env(VIEW_STAGE)
  estimate_parasitics -placement
}

# TIMING VIEW
# write_timing_model counts source latency into the arcs, so it is taken out.
source $flow_dir/common/model.tcl
set corner [lindex $corners 0]
write_model $design $corner $build_dir/${design}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
