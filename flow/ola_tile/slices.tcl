source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/ola_tile/setup.tcl
set_thread_count $::env(THREADS)
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clog2 {value} {
  set bits 0
  while {(1 << $bits) < $value} {
    incr bits
  }
  return $bits
}

# DATAPATH WIDTHS
# The same formulas as the tile RTL, from the broadcast width, for the registers that hold rows
# of a carry-save sum. A vector of one row takes its own width.
set taps [expr {[llength [get_ports col_data*]] / 6}]
set column_width [expr {[clog2 [expr {$taps * 63 * 128 + 16}]] + 1}]
set row_width [expr {[clog2 [expr {$taps * 2048 * 255 + 64}]] + 1}]

# SLICE COLUMNS
# One column a pipeline stage, west to east, at a fraction of the core width that follows the
# logic between the stages. Each family is a register whose flat index modulo its row width is
# its bit, so bit b of every row sits at height (b + 0.5) / width.
set slice_columns [list \
  column_sum 0.20 [list column_sum_re_q $column_width column_sum_im_q $column_width] \
  window 0.32 {window_head_re_q vector window_head_im_q vector window_re_q 12 window_im_q 12} \
  row_partial 0.56 [list row_partial_re_q $row_width row_partial_im_q $row_width] \
  row_sum 0.67 {row_sum_re_q vector row_sum_im_q vector row_carry_re_q vector row_carry_im_q vector
    row_low_re_q vector row_low_im_q vector row_low_carry_re_q vector row_low_carry_im_q vector} \
  row 0.72 {row_re_q vector row_im_q vector} \
  square 0.80 {square_sum_q vector square_carry_q vector} \
  square_result 0.86 {square_q vector}]

# Registers of one family, as {inst bit width}.
proc family_registers {family width} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\[(\d+)\]_reg$} $name -> base index] && $base eq $family} {
      lappend found [list $inst $index]
    } elseif {$name eq "${family}_reg"} {
      lappend found [list $inst 0]
    }
  }
  if {![llength $found]} {
    error "slice family $family matches no register"
  }
  if {$width eq "vector"} {
    set width [expr {[tcl::mathfunc::max {*}[lmap entry $found {lindex $entry 1}]] + 1}]
  }
  lmap entry $found {list [lindex $entry 0] [expr {[lindex $entry 1] % $width}] $width}
}

# Rows of the core, south to north, and the sites that taps already hold.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height dy]}]
set site_width [[[lindex $rows 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_at {row_y x0 x1} {
  global taken
  if {[dict exists $taken $row_y]} {
    foreach span [dict get $taken $row_y] {
      lassign $span left right
      if {$x0 < $right && $x1 > $left} {
        return 0
      }
    }
  }
  return 1
}

# PLACEMENT
# Each register goes to the free slot nearest the height of its bit, in a column as many
# flip-flops wide as the busiest bit needs, and is fixed for global placement.
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set core_width [expr {[$core dx]}]
set core_height [expr {[$core dy]}]
set row_count [llength $rows]
set channel [open $build_dir/slices.txt w]
foreach {slice fraction families} $slice_columns {
  set registers {}
  foreach {family width} $families {
    lappend registers {*}[family_registers $family $width]
  }
  set busiest [dict create]
  set pitch_rows $row_count
  foreach entry $registers {
    lassign $entry inst bit width
    dict incr busiest "$width,$bit"
    set pitch_rows [expr {min($pitch_rows, $row_count / $width)}]
  }
  set lanes [expr {int(ceil(double([tcl::mathfunc::max {*}[dict values $busiest]]) / max(1, $pitch_rows - 1)))}]
  set x0 [expr {[$core xMin] + int($fraction * $core_width / $site_width) * $site_width}]
  set x1 [expr {$x0 + $lanes * $flop_width}]

  foreach entry [lsort -real -index 1 [lmap entry $registers {
      lassign $entry inst bit width
      list $inst [expr {($bit + 0.5) / $width}] $width}]] {
    lassign $entry inst height width
    set target [expr {int($height * $row_count)}]
    set placed 0
    for {set step 0} {$step < $row_count && !$placed} {incr step} {
      foreach index [list [expr {$target + $step}] [expr {$target - $step}]] {
        if {$index < 0 || $index >= $row_count || $placed} {
          continue
        }
        set row [lindex $rows $index]
        set row_y [lindex [$row getOrigin] 1]
        for {set lane 0} {$lane < $lanes && !$placed} {incr lane} {
          set x [expr {$x0 + $lane * $flop_width}]
          if {[free_at $row_y $x [expr {$x + $flop_width}]]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            dict lappend taken $row_y [list $x [expr {$x + $flop_width}]]
            set placed 1
          }
        }
      }
    }
    if {!$placed} {
      error "no slot for [$inst getName] in slice $slice"
    }

    # The slice of a register is its column, 2 um wider on each side, over the height of its bit
    # with one bit pitch to spare above and below.
    set pitch [expr {$core_height / $width}]
    set center [expr {[$core yMin] + $height * $core_height}]
    puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $slice [$inst getName] \
      [expr {double($x0) / $dbu - 2.0}] [expr {($center - 1.5 * $pitch) / $dbu}] \
      [expr {double($x1) / $dbu + 2.0}] [expr {($center + 1.5 * $pitch) / $dbu}]]
  }
  puts "slice $slice: [llength $registers] registers, $lanes lanes from x [expr {double($x0) / $dbu}] um"
}
close $channel

save_stage 3_1_slices
