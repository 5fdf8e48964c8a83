source [file dirname [info script]]/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/$design/setup.tcl
set_thread_count $::env(THREADS)

# Gives the gates that AND the input port `source` into the output ports `outputs` a buffer of
# their own on the port's net, placed beside the port's input buffer. Each output's driver is
# traced back through buffers to its gate, and each input of that gate back through buffers to
# the port; an output whose gate is not found stops the stage.
proc split_port_gating {source outputs} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $source] getNet]
  set pins {}
  foreach output $outputs {
    set gate [trace_gate [[$block findBTerm $output] getNet]]
    set found 0
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [reaches_net [$iterm getNet] $port_net]} {
        lappend pins $iterm
        set found 1
      }
    }
    if {!$found} {
      error "port gating: [$gate getName] ahead of $output has no input from $source"
    }
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master ${source}_gating_buffer]
  set net [odb::dbNet_create $block ${source}_gating]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }

  # Both buffers on the port's net stand at its pin and the net is kept as it is, because timing
  # repair otherwise took the input buffer out and left the port driving 35 fF across the die.
  set pin_box [[$block findBTerm $source] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 4000, [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, [$pin_box yMin]))}]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells [$inst getName]]
  }
  set_dont_touch [get_nets [$port_net getName]]
  puts "port gating: ${source}_gating_buffer drives [llength $pins] gate inputs:\
    [lmap iterm $pins {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]"
}

# The first cell ahead of a net that is not a buffer.
proc trace_gate {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "port gating: net [$net getName] has no cell driver"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Whether net reaches target backwards through buffers alone.
proc reaches_net {net target} {
  while {$net ne "NULL" && $net ne ""} {
    if {$net eq $target} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

switch $::env(STAGE) {
  global {
    load_stage $::env(START)
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # SYNTHESIS BUFFERS
    if {[info exists remove_synthesis_buffers] && $remove_synthesis_buffers} {
      remove_buffers
    }

    # GLOBAL PLACEMENT
    # Timing-driven with ideal clocks, since the tree is not built yet.
    if {[info exists placement_layer_adjustments] && $placement_layer_adjustments} {
      foreach {layer value} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $value
      }
    }
    global_placement -timing_driven -routability_driven -density $place_density \
      -pad_left 1 -pad_right 1

    # SCAN CHAINS
    source $flow_dir/$design/scan_chains.tcl
    eliminate_dead_logic

    # Timing-driven placement adds buffers after the floorplan's connection of the supplies.
    global_connect
    save_stage 3_2_global
  }

  repair {
    load_stage 3_2_global
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement

    # ELECTRICAL REPAIR
    buffer_ports -inputs -outputs
    if {[info exists port_gating]} {
      split_port_gating {*}$port_gating
    }
    repair_design -slew_margin 10 -cap_margin 10

    # TIMING REPAIR
    # SLVT is allowed from here on, so only cells on failing paths change flavour.
    allow_slvt
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $max_utilization
    global_connect
    save_stage 3_3_repair
  }

  detail {
    # Reports are in the functional mode, with scan_en held low as sign-off holds it, and with
    # ideal clocks.
    set ::env(OLA_SCAN_FREE) 0
    load_stage 3_3_repair

    # LEGALIZATION
    # Where cells keep free sites beside them, registers fixed for global placement (the top's pin
    # edge registers) are freed here, so that legalization pads them against the cells that repair
    # put beside them.
    if {[info exists placement_padding]} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
          $inst setPlacementStatus PLACED
        }
      }
    }
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    save_stage 3_4_detail

    # REPORTS
    estimate_parasitics -placement
    report_stage 3_4_detail
  }
}
