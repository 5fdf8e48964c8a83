source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/built.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/clock.tcl
set_thread_count $::env(THREADS)

switch $::env(STAGE) {
  tree {
    load_stage 3_4_detail
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # MACRO CLOCK PINS
    if {[info procs detach_clock_pins] ne ""} {
      detach_clock_pins
    }

    # CLOCK TREE
    # The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, so it is
    # estimated on M5 (19 ohm/um) and built from BUFx12 alone, which keeps insertion short.
    set_wire_rc -clock -layer $clock_wire_layer
    clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
      -sink_clustering_enable -repair_clock_nets
    if {[info procs split_far_sinks] ne ""} {
      split_far_sinks
    }

    detailed_placement
    save_stage 4_0_tree
  }

  repair {
    # The SDC is read again in a new session, because the port budgets count from the tree's
    # mean arrival.
    load_built_stage 4_0_tree
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement

    # MACRO CLOCK PINS AND PORT REGISTERS
    if {[info procs hang_clock_pins] ne ""} {
      hang_clock_pins
      center_port_registers
      estimate_parasitics -placement
    }

    # SCAN CHAINS BY CLOCK LEAF
    if {[info exists restitch_after_tree] && $restitch_after_tree} {
      restitch_chains_by_leaf $build_dir/reports/scan_chains.txt
      eliminate_dead_logic
      estimate_parasitics -placement
    }

    # CLOCK BALANCE
    foreach {late early} $clock_balance {
      set corner [lindex $corners 0]
      set bterm [[ord::get_db_block] findBTerm $late]
      set box [$bterm getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
      for {set count 0} {$count < 16} {incr count} {
        set gap [expr {[mean_clock_arrival $early $corner] - [mean_clock_arrival $late $corner]}]
        puts [format "clock balance: %s %.1f ps before %s with %d root buffers" $late $gap $early $count]
        if {$gap < 15} {
          break
        }
        insert_buffer -buffer_cell $clock_buffer -net [get_nets [[$bterm getNet] getName]] \
          -location $location -buffer_name ${late}_balance_$count
        estimate_parasitics -placement
      }
    }
    detailed_placement
    estimate_parasitics -placement
    report_clock_skew > $build_dir/reports/4_1_cts_skew.txt
    report_stage 4_1_cts_before_repair

    # TIMING REPAIR
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
    repair_hold -hold_margin $hold_margin -max_buffer_percent $tree_hold_buffer_percent \
      -max_utilization $max_utilization
    # No mirroring here: after the tree, optimize_mirroring turned 3,621 to 3,626 cells of the tile
    # from run to run on one database at one thread count, and the databases differed from there on
    # (runs rel11-b, rel11-c and mirror-1, runs/release.rst). Placement's own mirroring, before the
    # tree, gave one database in every run.
    detailed_placement
    check_placement -verbose
    save_stage 4_1_cts

    # REPORTS
    estimate_parasitics -placement
    report_clock_skew >> $build_dir/reports/4_1_cts_skew.txt
    report_stage 4_1_cts
  }
}
