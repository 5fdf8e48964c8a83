source [file dirname [info script]]/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/$design/setup.tcl
set_thread_count $::env(THREADS)

switch $::env(STAGE) {
  global {
    load_stage $::env(START)
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # GLOBAL PLACEMENT
    # Timing-driven with ideal clocks, since the tree is not built yet.
    global_placement -timing_driven -routability_driven -density $place_density \
      -pad_left 1 -pad_right 1

    # SCAN CHAINS
    source $flow_dir/$design/scan_chains.tcl
    eliminate_dead_logic

    # Timing-driven placement adds buffers after the floorplan's connection of the supplies.
    global_connect
    save_stage 3_2_global
  }

  repair {
    load_stage 3_2_global
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement

    # ELECTRICAL REPAIR
    buffer_ports -inputs -outputs
    repair_design -slew_margin 10 -cap_margin 10

    # TIMING REPAIR
    # SLVT is allowed from here on, so only cells on failing paths change flavour.
    allow_slvt
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $max_utilization
    global_connect
    save_stage 3_3_repair
  }

  detail {
    # Reports are in the functional mode, with scan_en held low as sign-off holds it, and with
    # ideal clocks.
    set ::env(OLA_SCAN_FREE) 0
    load_stage 3_3_repair

    # LEGALIZATION
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    save_stage 3_4_detail

    # REPORTS
    estimate_parasitics -placement
    report_stage 3_4_detail
  }
}
