# Cell counts and areas in um2 from the database.
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 taps 0 flops 0 clock_gates 0 buffers 0 slvt 0 macros 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      dict incr counts buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set counts cell_area [format %.1f $cell_area]
  dict set counts macro_area [format %.1f $macro_area]
  dict set counts core_area [format %.1f $core_area]
  dict set counts utilization [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  return $counts
}

# With timing, the figures of signoff_timing replace the session's own, which keep their place
# with a flow_ prefix.
proc report_stage {stage {timing {}}} {
  global build_dir
  set file $build_dir/reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set setup_wns [format %.1f [sta::worst_slack -max]]
  set setup_tns [format %.1f [sta::total_negative_slack -max]]
  set hold_wns [format %.1f [sta::worst_slack -min]]
  if {[dict size $timing]} {
    set figures [dict create wns_ps [format %.1f [dict get $timing wns_ps]] hold_ps [format %.1f [dict get $timing hold_ps]] \
      flow_wns_ps $setup_wns flow_tns_ps $setup_tns flow_hold_ps $hold_wns]
  } else {
    set figures [dict create wns_ps $setup_wns tns_ps $setup_tns hold_ps $hold_wns]
  }
  set summary [dict merge [dict create stage $stage] $figures [cell_summary]]

  set channel [open $build_dir/reports/${stage}_summary.txt w]
  dict for {key value} $summary {
    puts $channel "$key $value"
  }
  close $channel
  puts "SUMMARY $summary"
}
