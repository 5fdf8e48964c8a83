source [file dirname [info script]]/../flow/common/signoff_session.tcl

# The gate that each SRAM clock pin must hang on, by the wrapper's instance names
proc own_gate {macro pin} {
  set wrapper [regsub {\.u_macro$} $macro ""]
  set gate [dict get {clk u_clock_gate rclk u_read_gate wclk u_write_gate} $pin]
  return $wrapper.$gate.g_cell.u_icg
}

proc path_slack {pin side} {
  set paths [find_timing_paths -to $pin -path_delay $side]
  if {![llength $paths]} {
    return nan
  }
  return [get_property [lindex $paths 0] slack]
}

set mean [expr {1e12 * [lindex [dict values [lindex [::clock_arrival::measure clk] 2]] 0]}]
set block [ord::get_db_block]
set out [open $::env(REPORT_OUT) w]
puts $out "pin\tdriver\tmaster\tsinks\town_gate\tarrival_ps\tslew_ps\tmean_ps\tenable_setup_ps\tenable_hold_ps"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    incr count
    set name [$inst getName]/$pin
    set net [$iterm getNet]
    set driver -
    set master -
    set sinks 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
          set master [[[$other getInst] getMaster] getName]
        } else {
          incr sinks
        }
      }
    }
    set own [expr {$driver eq [own_gate [$inst getName] $pin] && [string match ICG* $master] && $sinks == 1}]

    set sta_pin [sta::find_pin $name]
    set arrivals [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
    set arrival nan
    if {[dict exists $arrivals clk]} {
      set arrival [expr {1e12 * [lindex [dict values [dict get $arrivals clk]] 0]}]
    }
    set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
    set setup nan
    set hold nan
    if {[string match ICG* $master]} {
      set enable [get_pins $driver/ENA]
      set setup [path_slack $enable max]
      set hold [path_slack $enable min]
    }
    set figures {}
    foreach value [list $arrival $slew $mean $setup $hold] {
      if {[string equal $value nan]} {
        lappend figures nan
      } else {
        lappend figures [format %.1f $value]
      }
    }
    puts $out [join [concat [list $name $driver $master $sinks $own] $figures] \t]
  }
}
close $out
puts "SRAM CLOCK REPORT $corner: $count pins"
