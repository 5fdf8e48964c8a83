source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/built.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
set_thread_count $::env(THREADS)

switch $::env(STAGE) {
  global {
    load_built_stage 4_1_cts
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer value} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $value
    }

    # GLOBAL ROUTE
    global_route -congestion_iterations 30 -verbose \
      -congestion_report_file $build_dir/reports/5_1_congestion.rpt
    estimate_parasitics -global_routing
    report_stage 5_1_grt_before_repair

    # REPAIR ON GLOBAL ROUTES
    # The repairs reroute their own nets. Run inside one incremental session of ours, setup repair
    # stopped the top at its first move with GRT-0229 (usage 65535 on an edge, run top-6), so the
    # session brackets only the legalization after each repair.
    repair_design -slew_margin 10 -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
    repair_hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization $max_utilization
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt

    # SETUP AFTER HOLD
    # Hold buffers that the reroute stretched left the top at -189.8 ps on aclk writes into the
    # kernel RAM (run top-9), so setup is repaired once more on the final global routes.
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_setup.rpt
    check_placement -verbose

    # ANTENNAS
    # ASAP7's technology LEF has no antenna rules, so this only confirms that nothing is found.
    repair_antennas
    check_antennas -report_file $build_dir/reports/5_1_antennas.txt

    save_stage 5_1_grt
    estimate_parasitics -global_routing
    report_stage 5_1_grt
  }

  detail {
    load_built_stage 5_1_grt
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # DETAILED ROUTE
    if {![grt::have_routes]} {
      error "5_1_grt.odb holds no global routes"
    }
    # A level may bound the router's passes (droute_end_iter in its setup); the rest is left to
    # sign-off's drc and the router's own report.
    set end_iter [expr {[info exists droute_end_iter] ? $droute_end_iter : 64}]
    detailed_route -droute_end_iter $end_iter -verbose 1 \
      -output_drc $build_dir/reports/5_2_route_drc.rpt
    save_stage 5_2_route
  }

  eco {
    source $flow_dir/$design/eco.tcl
    load_built_stage 5_2_route
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_extracted 5_2_route
    report_stage 5_3_eco_before

    # ECO ROUNDS
    for {set round 1} {$round <= $eco_rounds} {incr round} {
      # Each round's route moves wires that the round did not change: after the first round of run
      # 13b, 1,065 endpoints were below the hold margin. So a later round runs only while the
      # session's own figures, which carry the flow's margins, miss setup or hold. In run 13b a third
      # round on a top that met them stopped in repair_design on a net's stale global route
      # (RSZ-0074). A net that the slew split would take also calls for a round.
      if {$round > 1 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
          && !([info exists eco_slew_split_cell] && [llength [slow_nets 10]])} {
        break
      }
      if {![eco_round $eco_setup_margin $eco_hold_margin]} {
        break
      }
      route_eco $build_dir/reports/5_3_eco_drc_$round.rpt
      save_stage 5_3_eco
      read_extracted 5_3_eco
      report_stage 5_3_eco_round$round
    }
    save_stage 5_3_eco
    read_extracted 5_3_eco
    report_stage 5_3_eco [signoff_timing 5_3_eco]
  }

  final {
    load_built_stage 5_3_eco

    # FILL
    # Filler cells carry only the rails, which the routed wires already clear.
    filler_placement $fill_cells
    connect_all_supplies
    check_placement -verbose
    rename_port_named_nets
    save_stage 6_final
    write_def $build_dir/6_final.def

    # REPORTS
    # Extraction drops the router's patches from the session, so it runs after the database is
    # written.
    # Extraction alone leaves the timer without wires (see views.tcl): the top's final report read
    # +67.1 ps of setup and -105.8 ps of hold where sign-off read -43.8 and -0.7 (sign-off run 3),
    # so the SPEF is written and read back, once for each corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/6_final.spef
    foreach corner $corners {
      read_spef -corner $corner $build_dir/6_final.spef
    }
    report_stage 6_final [signoff_timing 6_final]
  }
}
