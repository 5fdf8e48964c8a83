set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/common/platform.tcl

set design ola_top
set block ola_tile
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set session ${mode}_$corner
set out_dir $::env(FLAT_DIR)
set self_test [expr {[info exists ::env(FLAT_SELF_TEST)] && $::env(FLAT_SELF_TEST) eq "1"}]

# INPUTS
# The netlists and SPEFs come from the hand-off, which records the digest of each database it read
# and writes its manifest last.
set handoff_dir $::env(FLAT_HANDOFF_DIR)
set top_netlist $handoff_dir/$design/$design.v
set top_spef $handoff_dir/$design/$design.spef
set block_netlist $handoff_dir/$block/$block.v
set block_spef $handoff_dir/$block/$block.spef
set sdc_file $root_dir/constraints/$design.sdc
set databases [list $design $::env(FLAT_TOP_DIR)/6_final.odb $block $::env(FLAT_TILE_DIR)/6_final.odb]
foreach name [list $top_netlist $top_spef $block_netlist $block_spef $sdc_file {*}[dict values $databases]] {
  if {![file isfile $name]} {
    error "flat: missing $name"
  }
}

# The top holds one tile copy for each kernel term, as many as the package's TERMS.
set package $::env(FLAT_PACKAGE)
if {![file isfile $package]} {
  error "flat: missing $package"
}
set stream [open $package]
set found [regexp {localparam\s+int\s+TERMS\s*=\s*(\d+)\s*;} [read $stream] -> copies]
close $stream
if {!$found} {
  error "flat: $package sets no TERMS"
}
puts "flat: $session expects $copies copies of $block (TERMS in $package)"

dict for {level database} $databases {
  set stamp $handoff_dir/$level/6_final.sha256
  foreach name [list $stamp $handoff_dir/$level/manifest.txt] {
    if {![file isfile $name]} {
      error "flat: missing $name"
    }
  }
  set stream [open $stamp]
  set recorded [lindex [read $stream] 0]
  close $stream
  if {$recorded ne [lindex [exec sha256sum $database] 0]} {
    error "flat: the hand-off of $level was written from another $database"
  }
}

# A port that the netlist can't connect, a SPEF name or an SDC object that matches nothing is
# only a warning in sta, so every read fails on any warning.
proc strictly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    return -options $options $result
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} {
    error "flat: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# LIBRARIES
# The SRAMs have only a typical view, which serves both corners. The SDC's driving cell is RVT.
sta::set_thread_count $::env(THREADS)
suppress_msg 1212 1140
set kit [dict get {slow SS fast FF} $corner]
define_corners $corner
strictly {
  foreach lib [concat [cell_libs $kit L] [cell_libs $kit SL]] {
    read_liberty $lib
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
  foreach name $sram_masters {
    read_liberty [sram_lib $name]
  }
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "flat: the libraries' time unit is [sta::unit_scale time] s, not 1 ps"
}

# NETLISTS
strictly {
  read_verilog $top_netlist
  read_verilog $block_netlist
  link_design $design
}

set tiles {}
foreach instance [get_cells -filter "ref_name == $block" *] {
  if {![get_property $instance is_hierarchical]} {
    error "flat: [get_full_name $instance] is a leaf cell, not the expanded $block"
  }
  lappend tiles [get_full_name $instance]
}
set tiles [lsort -dictionary $tiles]
puts "flat: $session copies of $block: [join $tiles]"
if {[llength $tiles] != $copies} {
  error "flat: $design holds [llength $tiles] copies of $block, not $copies (TERMS in $package)"
}

# PARASITICS
# Every copy takes the tile's own SPEF. The self-test leaves the last copy out.
proc read_parasitics {} {
  global top_spef block_spef tiles self_test
  read_spef $top_spef
  foreach tile $tiles {
    if {$self_test && $tile eq [lindex $tiles end]} {
      puts "flat: self-test, no SPEF for $tile"
      continue
    }
    read_spef -path $tile $block_spef
  }
}
strictly read_parasitics

# CONSTRAINTS
# Sign-off holds scan_en by mode and drives the inputs, so the flow's settings are cleared. The
# port delays count from the mean clock arrival, which needs the clocks propagated as the SDC is
# read. A load set after the SPEF can be timed wrongly until the SPEF is read again, so it is.
unset -nocomplain ::env(OLA_SCAN_FREE) ::env(OLA_NO_DRIVERS)
set ::clock_tree_built 1
strictly {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_parasitics
}

# The mean here counts the tiles' registers, which sign-off of the top sees only through the tile's
# Liberty, and the SRAMs' clock pins, which sdc.tcl leaves out only in openroad. The register that
# the port delays count from may therefore differ from sign-off's.
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  puts "flat: $session port delays of $clock count from $label"
}

# ANNOTATION
# The report lists each unannotated driver, and each partially annotated one with its loads that
# lack parasitics under it. An unannotated driver is charged to its level (a tile copy or the top).
# A partial one spans levels, and the report doesn't say which level's SPEF lacks a part, so it
# is charged to every level that holds one of its pins. A driver without loads is left out, such
# as a CTS dummy load (clkload*) or an unused SRAM output.
proc owner {name} {
  global tiles design
  set instance [string map {\\ {}} [lindex [split $name /] 0]]
  if {$instance in $tiles} {
    return $instance
  }
  return $design
}

proc load_count {pin} {
  set count 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr count
    }
  }
  $edges finish
  return $count
}

set report $out_dir/${session}_annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
set found {}
set drivers {}
set loads {}
set section ""
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set found $section $count
    dict set drivers $section {}
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict lappend drivers $section $driver
    dict set loads $driver {}
  } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> load]} {
    dict lappend loads $driver $load
  } elseif {[string trim $line] ne ""} {
    error "flat: can't parse '$line' in $report"
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $drivers $section]]} {
    error "flat: can't parse the $section drivers in $report"
  }
}

set unloaded 0
set unannotated {}
foreach driver [dict get $drivers unannotated] {
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    error "flat: can't find the driver $driver of $report"
  }
  if {[load_count $pin]} {
    dict incr unannotated [owner $driver]
  } else {
    incr unloaded
  }
}
set partial {}
foreach driver [dict get $drivers {partially unannotated}] {
  foreach name [lsort -unique [lmap pin [list $driver {*}[dict get $loads $driver]] {owner $pin}]] {
    dict incr partial $name
  }
}
puts "flat: $session drivers without loads or parasitics $unloaded"
dict for {name count} $unannotated {
  puts "flat: $session $count drivers without parasitics in $name"
}
dict for {name count} $partial {
  puts "flat: $session $count drivers with loads partly without parasitics at $name"
}
set levels [lsort -unique [concat [dict keys $unannotated] [dict keys $partial]]]
if {[llength $levels]} {
  error "flat: $session has drivers without full parasitics at [join $levels {, }]"
}

# SLACK
set report $out_dir/${session}_slack.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
set stream [open $report]
set text [read $stream]
close $stream
set negative {}
foreach {check side} {setup max hold min} {
  if {![regexp "worst slack $side (-?\\d+\\.\\d+)" $text -> worst]
      || ![regexp "tns $side (-?\\d+\\.\\d+)" $text -> total]} {
    error "flat: can't parse the $check slack in $report"
  }
  puts [format "flat: $session $check WNS %.1f ps TNS %.1f ps" $worst $total]
  if {$worst < 0} {
    lappend negative "$check $worst ps"
  }
}

# PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/${session}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/${session}_hold.rpt
foreach {check side} {setup max hold min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -unique_paths_to_endpoint] {
    lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $worst] 0 4] {
    puts [format "flat: $session $check %.1f ps from %s to %s" {*}$path]
  }
}

if {[llength $negative]} {
  error "flat: $session misses [join $negative {, }]"
}
puts "flat: $session PASS"
