source [file dirname [info script]]/../common/setup.tcl
set stage 3_4_detail
if {[info exists ::env(SLICE_STAGE)]} {
  set stage $::env(SLICE_STAGE)
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every register written by slices.tcl must lie inside its slice, centre and all.
set totals [dict create]
set misses {}
set channel [open $build_dir/slices.txt]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] slice name x0 y0 x1 y1
  dict incr totals $slice
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend misses "$slice $name missing"
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$left < $x0 || $right > $x1 || $bottom < $y0 || $top > $y1} {
    lappend misses [format "%s %s at (%.2f %.2f), slice (%.2f %.2f) to (%.2f %.2f)" \
      $slice $name $left $bottom $x0 $y0 $x1 $y1]
  }
}
close $channel

set report [open $build_dir/reports/${stage}_slices.txt w]
puts $report [format "%-16s %10s %10s" slice registers outside]
dict for {slice count} $totals {
  set outside [llength [lsearch -all $misses "$slice *"]]
  puts $report [format "%-16s %10d %10d" $slice $count $outside]
}
foreach miss $misses {
  puts $report $miss
}
close $report
puts [exec cat $build_dir/reports/${stage}_slices.txt]

if {[llength $misses]} {
  puts "SLICES FAIL: [llength $misses] registers outside their slice"
  exit 1
}
puts "SLICES PASS: [tcl::mathop::+ {*}[dict values $totals]] registers inside their slices"
