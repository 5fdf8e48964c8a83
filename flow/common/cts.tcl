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

    # TILE CLOCK PINS
    # On the macro tree the tiles' clock pins came 140 ps after the feeder's registers, and
    # their own tree adds its latency on top. They are left off the tree here and hung on an
    # earlier branch at repair, once arrivals are known.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "ola_tile"} {
        continue
      }
      set iterm [$inst findITerm clk]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }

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

    # TILE CLOCK BRANCH
    # Each tile's clock pin goes on the clk tree net whose driver arrives nearest the mean
    # register arrival less the tile's own latency, favouring nearby drivers, so the tile's
    # registers line up with the top's.
    set corner [lindex $corners 0]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "ola_tile"} {
        lappend tiles $inst
      }
    }
    if {[llength $tiles]} {
      sta::worst_slack -max
      set target [expr {[mean_clock_arrival clk $corner] - $tile_latency}]
      set drivers {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_buffer} {
          continue
        }
        set pin [sta::find_pin [$inst getName]/Y]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals clk $corner]} {
          continue
        }
        set box [$inst getBBox]
        lappend drivers [list [$inst findITerm Y] [expr {1e12 * [dict get $arrivals clk $corner]}] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
      foreach inst $tiles {
        set iterm [$inst findITerm clk]
        lassign [$iterm getAvgXY] found x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        set best ""
        foreach driver $drivers {
          lassign $driver output arrival dx dy
          set score [expr {abs($arrival - $target) + $tile_wire_weight * (abs($dx - $x) + abs($dy - $y))}]
          if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $output $arrival [expr {abs($dx - $x) + abs($dy - $y)}]]
          }
        }
        lassign $best score output arrival distance
        set drivers [lsearch -all -inline -not -exact -index 0 $drivers $output]
        $iterm connect [$output getNet]
        puts [format "tile clock: %s/clk on %s, driver at %.1f ps and %.1f um, target %.1f ps" \
          [$inst getName] [[$output getNet] getName] $arrival $distance $target]
      }
      estimate_parasitics -placement
      sta::worst_slack -max
      foreach inst $tiles {
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0] rise]
        puts "tile clock: [$inst getName]/clk arrives at $arrivals"
      }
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
