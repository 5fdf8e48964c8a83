source [file dirname [info script]]/setup.tcl
set_thread_count $::env(THREADS)

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(SIGNOFF_MODE)

# LAYOUT
# Sign-off reads the SDC on the extracted layout with the clock tree built, scan_en held by the
# mode and every input driven, so the flow's own settings are cleared first.
unset -nocomplain ::env(OLA_SCAN_FREE) ::env(OLA_NO_DRIVERS)
read_db $build_dir/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/$design.spef
}

# CONSTRAINTS
# The kit's clock gate conditions its falling clock arcs on SE. With scan_en held at 1, OpenSTA
# drops one of them and the mean clock arrival of the 1.0 top moved 17 ps later at SS, while
# sign-off reads the gate without those conditions and finds the same register in both modes.
# The case analysis is therefore held back until the port delays have found their registers.
set held_cases {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {args} {
  lappend ::held_cases $args
}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
foreach case $held_cases {
  set_case_analysis {*}$case
}
puts "handoff: $mode [llength $held_cases] set_case_analysis commands set after the port delays"

# REFERENCE REGISTERS
# With both corners in the session, each clock's port delays count from the register nearest the
# mean arrival at both, where sign-off picks one register a corner.
set references [lsort [array names ::clock_arrival::chosen]]
if {![llength $references]} {
  error "handoff: $sdc_file set no port delay against a register in mode $mode"
}
foreach key $references {
  lassign [split $key ,] clock pin
  puts "handoff: $mode port delays of $clock count from $pin"
}

# PLAIN SDC
# write_sdc gives no units, so a set_units line is added for a reader whose first library is in
# another unit. The SDC's set_load on every port reaches the supply ports, which the hand-off
# netlist does not have, so those lines are dropped.
foreach {quantity scale unit} {time 1e-12 ps capacitance 1e-15 fF} {
  if {abs([sta::unit_scale $quantity] / $scale - 1) > 1e-6} {
    error "handoff: the session's $quantity unit is [sta::unit_scale $quantity], not 1 $unit"
  }
}
set written $handoff_dir/logs/${design}_${mode}_written.sdc
write_sdc -no_timestamp -digits 6 $written

set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set stream [open $written]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {\[get_ports \{?([^\]\}]+)\}?\]} $line -> port] && $port in $supplies} {
    incr dropped
    continue
  }
  if {[regexp {^\s*source\M|::env|mean_arrival} $line]} {
    error "handoff: $written is not plain SDC: $line"
  }
  lappend kept $line
  if {[string match "current_design *" $line]} {
    lappend kept "set_units -time ps -capacitance fF"
  }
}
if {"set_units -time ps -capacitance fF" ni $kept} {
  error "handoff: $written names no current design"
}

set sdc $handoff_dir/${design}_$mode.sdc
set stream [open $sdc w]
puts $stream [join $kept \n]
close $stream
puts "handoff: $sdc written for mode $mode ($dropped lines of the supply ports [join $supplies] dropped)"
