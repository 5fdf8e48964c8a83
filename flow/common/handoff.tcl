source [file dirname [info script]]/setup.tcl
source $flow_dir/common/built.tcl
set_thread_count $::env(THREADS)

set handoff_dir $::env(HANDOFF_DIR)
set corner [lindex $corners 0]

# DRIVERS
# write_timing_model adds a driving cell's delay to every arc. The tile's SDC leaves its inputs
# undriven under OLA_NO_DRIVERS=1, but the top's drives them in every case, so set_driving_cell
# is dropped while the SDC is read.
set dropped_drivers 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::dropped_drivers
}
load_built_stage 6_final
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "handoff: $dropped_drivers set_driving_cell commands of $sdc_file left out"

set sdc_as_read $handoff_dir/logs/${design}_$corner.sdc
write_sdc -no_timestamp $sdc_as_read
set stream [open $sdc_as_read]
set drivers [regexp -all -line {^set_driving_cell} [read $stream]]
close $stream
if {$drivers} {
  error "handoff: $sdc_as_read holds $drivers driving cells, so the view would carry their delay"
}

# PORT NAMES
# A final database from before the final stage renamed them may still hold nets with a port's name.
rename_port_named_nets

# PARASITICS
# extract_parasitics leaves the timer without them, so the SPEF is written and read back. The
# rules are one set for every corner, so the hand-off keeps the slow session's SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
set spef $handoff_dir/logs/${design}_$corner.spef
if {$corner eq "slow"} {
  set spef $handoff_dir/$design.spef
}
write_spef $spef
if {![file isfile $spef]} {
  error "handoff: write_spef wrote nothing, since no parasitics were extracted"
}
read_spef $spef

# NETLISTS AND ABSTRACT
if {$corner eq "slow"} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "handoff: physical-only masters left out of $design.v: [lsort $physical_only]"
  write_verilog -remove_cells $physical_only $handoff_dir/$design.v
  write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}

# TIMING VIEW
# write_timing_model counts source latency into the arcs, so it is taken out.
source $flow_dir/common/model.tcl
write_model $design $corner $handoff_dir/${design}_$corner.lib
