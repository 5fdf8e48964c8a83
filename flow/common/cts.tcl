source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/built.tcl
source $flow_dir/$design/setup.tcl
set_thread_count $::env(THREADS)

switch $::env(STAGE) {
  tree {
    load_stage 3_4_detail
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # SRAM CLOCK PINS
    # The tree builder would put the SRAMs on a macro tree, clocked well before the registers. Their
    # clock pins are taken off before the tree and put on the leaf net of the nearest register
    # that shared their clock net.
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
          continue
        }
        set registers {}
        foreach other [$net getITerms] {
          if {[regexp {^(SDF|DFF)} [[[$other getInst] getMaster] getName]]} {
            lappend registers $other
          }
        }
        lappend detached [list $iterm $net $registers]
        $iterm disconnect
      }
    }
    puts "SRAM clock pins detached: [llength $detached]"

    # CLOCK TREE
    # The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, so it is
    # estimated on M5 (19 ohm/um) and built from BUFx12 alone, which keeps insertion short.
    set_wire_rc -clock -layer M5
    clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
      -sink_clustering_enable -repair_clock_nets

    foreach entry $detached {
      lassign $entry iterm net registers
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set best 0
      foreach register $registers {
        lassign [$register getAvgXY] found rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $register
          set best $distance
        }
      }
      if {$nearest ne ""} {
        set net [$nearest getNet]
      }
      $iterm connect $net
      puts "SRAM clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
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
