source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/built.tcl
source $flow_dir/$design/setup.tcl
set_thread_count $::env(THREADS)

switch $::env(STAGE) {
  tree {
    load_stage 3_4_detail
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # CLOCK TREE
    # The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, so it is
    # estimated on M5 (19 ohm/um) and built from BUFx12 alone, which keeps insertion short.
    set_wire_rc -clock -layer M5
    clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
      -sink_clustering_enable -repair_clock_nets
    detailed_placement
    save_stage 4_0_tree
  }

  repair {
    # The SDC is read again in a new session, because the port budgets count from the tree's
    # mean arrival.
    load_built_stage 4_0_tree
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    report_clock_skew > $build_dir/reports/4_1_cts_skew.txt
    report_stage 4_1_cts_before_repair

    # TIMING REPAIR
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization $max_utilization
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    save_stage 4_1_cts

    # REPORTS
    estimate_parasitics -placement
    report_clock_skew >> $build_dir/reports/4_1_cts_skew.txt
    report_stage 4_1_cts
  }
}
