source [file dirname [info script]]/setup.tcl

# The gate judges the functional mode as sign-off does, with scan_en held low.
set ::env(OLA_SCAN_FREE) 0
set sdc_files $sdc_file
if {[info exists ::env(GATE_SDC)]} {
  set sdc_files $::env(GATE_SDC)
}

set failures {}
proc fail {check message} {
  global failures
  lappend failures $check
  puts "GATE FAIL: $check: $message"
}

# Reports at most ten offenders of one kind, then their count.
proc fail_list {check offenders what} {
  foreach offender [lrange $offenders 0 9] {
    fail $check "$offender $what"
  }
  if {[llength $offenders] > 10} {
    fail $check "[llength $offenders] in all $what"
  }
}

read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "gate: [$block getName] from $::env(GATE_ODB), constraints [join $sdc_files {, }]"

# STRICT CONSTRAINTS
# Every warning while the SDC is read fails the gate, since STA only warns about a name that matches
# nothing. A query written in the SDC that returns no object fails too, because -quiet and -filter
# give an empty list without a warning. read_sdc runs each SDC command at level 0, so a query made at
# level 1 comes from the SDC itself and not from a helper that it sources.
set empty_queries {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $query_commands {
  rename $command gate_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [gate_COMMAND {*}$args]
    if {[info level] == 1 && [llength $found] == 0} {
      lappend ::empty_queries "[file tail [info script]] line $::sta::include_line: COMMAND $args"
    }
    return $found
  }]
}
set sta_continue_on_error 0
foreach file $sdc_files {
  set log ""
  if {[catch {tee -quiet -variable log [list read_sdc $file]} message]} {
    fail constraints "[file tail $file] stops: $message"
  }
  puts -nonewline $log
  foreach line [split $log "\n"] {
    if {[regexp {^\[WARNING [A-Z]+-\d+\]} $line]} {
      fail constraints "[file tail $file]: $line"
    }
  }
}
foreach command $query_commands {
  rename $command ""
  rename gate_$command $command
}
fail_list constraints $empty_queries "matches nothing"
if {![llength [all_clocks]]} {
  fail constraints "no clock is defined"
}

# CONSTRAINED ENDPOINTS
# check_setup in full: unconstrained endpoints, unclocked registers, ports without a delay,
# combinational loops, and registers or generated clocks with more than one clock.
set timing_checks [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach check $timing_checks {
  set objects [lrange $check 1 end]
  set shown [join [lrange $objects 0 9] ", "]
  if {[llength $objects] > 10} {
    append shown ", ..."
  }
  fail timing "[lindex $check 0] $shown"
}
set endpoints [llength [sta::endpoints]]
puts "gate: $endpoints timing endpoints, [llength $timing_checks] setup checks failing"

# MACROS AND PRE-PLACED CELLS
# Global placement leaves the standard cells unlegalized, so only the instances placed before it are
# judged: macros are fixed, inside the core and apart, and pre-placed cells (taps, slice registers)
# are fixed on a row's site grid, apart from each other and from the macros.
proc box_um {box} {
  global dbu
  format "(%.3f %.3f) to (%.3f %.3f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]
}
proc inside {box outer} {
  expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin] && [$box xMax] <= [$outer xMax] \
    && [$box yMax] <= [$outer yMax]}
}
proc overlap {box other} {
  expr {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] \
    && [$box yMax] > [$other yMin]}
}

set core [$block getCoreArea]
set macros {}
set preplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isFixed]} {
    lappend preplaced $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    fail macro "$name is [$macro getPlacementStatus], not fixed before global placement"
  }
  if {![inside $box $core]} {
    fail macro "$name at [box_um $box] is not inside the core [box_um $core]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set one [lindex $macros $first]
    set other [lindex $macros $second]
    if {[overlap [$one getBBox] [$other getBBox]]} {
      fail macro "[$one getName] overlaps [$other getName]"
    }
  }
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}
set off_grid {}
set by_row [dict create]
foreach inst $preplaced {
  set box [$inst getBBox]
  set on_site 0
  if {[dict exists $rows [$box yMin]]} {
    foreach span [dict get $rows [$box yMin]] {
      lassign $span left right spacing
      if {[$box xMin] >= $left && [$box xMax] <= $right && ([$box xMin] - $left) % $spacing == 0} {
        set on_site 1
      }
    }
  }
  if {!$on_site} {
    lappend off_grid "[$inst getName] at [box_um $box]"
  }
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  foreach macro $macros {
    if {[overlap $box [$macro getBBox]]} {
      lappend off_grid "[$inst getName] at [box_um $box] on macro [$macro getName]"
    }
  }
}
fail_list placement $off_grid "is not on a free row site"
set overlapping {}
dict for {y cells} $by_row {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {[llength $previous] && [lindex $cell 0] < [lindex $previous 1]} {
      lappend overlapping "[lindex $cell 2] and [lindex $previous 2]"
    }
    set previous $cell
  }
}
fail_list placement $overlapping "overlap"
puts "gate: [llength $macros] macros, [llength $preplaced] pre-placed cells"

# SUPPLIES
# Both nets exist as special nets with a grid, and every supply pin of every instance is on them.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail supply "no net $name"
    continue
  }
  if {![$net isSpecial]} {
    fail supply "$name is not a special net"
  }
  if {[$net getSigType] ne $type} {
    fail supply "$name is [$net getSigType], not $type"
  }
  if {![llength [$net getSWires]]} {
    fail supply "$name has no grid"
  }
}
set unconnected {}
set no_supply {}
set supply_pins 0
foreach inst [$block getInsts] {
  set types {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    lappend types $type
    incr supply_pins
    set net [$iterm getNet]
    set wanted [dict get {POWER VDD GROUND VSS} $type]
    if {$net eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] (no net)"
    } elseif {[$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] (on [$net getName])"
    }
  }
  if {"POWER" ni $types || "GROUND" ni $types} {
    lappend no_supply "[$inst getName] ([[$inst getMaster] getName])"
  }
}
fail_list supply $unconnected "is not on its supply net"
fail_list supply $no_supply "lacks a power or ground pin"
puts "gate: $supply_pins supply pins"

if {[llength $failures]} {
  puts "GATE FAIL: [llength $failures] faults in [join [lsort -unique $failures] {, }]"
  exit 1
}
puts "GATE PASS"
