# Clock arrival at every sink of the clock nets that an ECO touched, at SS and FF, on one routed
# database and its extracted parasitics. Run once on the start and once on the ECO database, and
# compare the two tables with scripts/eco_clock_compare.py.
source [file dirname [info script]]/../flow/common/setup.tcl
source $flow_dir/common/built.tcl
source $flow_dir/ola_top/setup.tcl
source $flow_dir/ola_top/clock.tcl
set_thread_count $::env(THREADS)

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(REPORT_SPEF)
}
sta::worst_slack -max
set block [ord::get_db_block]

# TOUCHED NETS
# Named in the list, one a line. A net that the database lacks is reported as such, since the ECO
# may have added it.
set names {}
set channel [open $::env(REPORT_NETS)]
while {[gets $channel name] >= 0} {
  if {$name ne ""} {
    lappend names $name
  }
}
close $channel
if {![llength $names]} {
  error "clock report: $::env(REPORT_NETS) names no net"
}

set out [open $::env(REPORT_OUT) w]
puts $out "net\tsink\tslow_ps\tfast_ps"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "$name\t-\t-\t-"
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
    set values {}
    foreach corner {slow fast} {
      if {![dict exists $arrivals clk $corner]} {
        error "clock report: no clk arrival at $pin at $corner"
      }
      lappend values [format %.1f [expr {1e12 * [dict get $arrivals clk $corner]}]]
    }
    puts $out "$name\t$pin\t[join $values \t]"
  }
}
puts $out "mean\t-\t[format %.1f [mean_clock_arrival clk slow]]\t[format %.1f [mean_clock_arrival clk fast]]"
close $out
puts "clock report: [llength $names] nets written to $::env(REPORT_OUT)"
