# REPAIR MARGINS
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so hold is repaired with
# 10 ps to spare.
set setup_margin 10
set hold_margin 10

# Hold repair after the tree stopped the top's flow at 20% of the instances (RSZ-0060, 6,469
# buffers), mostly on scan hops between leaf clusters and on the aclk writes into the kernel
# RAM's 50 ps hold. It gets 30% there, and each later call counts its own buffers.
set tree_hold_buffer_percent 30

# ROUTING
# Fillers of each flavour that repair may use: with LVT fillers alone the top's final stage stopped
# at its SLVT cells (DPL-0050, sign-off run 3).
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rc_rules $platform_dir/rcx_patterns.rules

# Reads a stage after the tree, with propagated clocks and the port budgets against the tree's
# mean arrival. The SDC is read once a session, because OpenSTA can't replace an input delay
# that has a reference pin. Its set_load crashed OpenSTA after estimate_parasitics, so the SDC
# comes first, and the mean arrival is taken without wire parasitics.
proc load_built_stage {name} {
  global build_dir sdc_file
  read_db $build_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {[info procs clock_flow_constraints] ne ""} {
    clock_flow_constraints
  }
  set_parasitics
  set_wire_rc -clock -layer M5
  restrict_cells
  allow_slvt
  pad_cells
}

# PORT NAMES
# write_verilog writes a net under its own name, so a net that carries a port's name without being
# on that port is shorted to it. The top's constant net scan_out[0], named before the scan chains
# were stitched, drives s_axi_rdata[16], and the netlist that sign-off wrote from the top's final
# database shorted the two ports (structure, sign-off run 3). Such a net is renamed.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
      set name [$port getName]_net
      for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
        set name [$port getName]_net$index
      }
      $net rename $name
      puts "net [$port getName] is not on its port, and is renamed $name"
    }
  }
}

# SUPPLIES OF KEPT CELLS
# global_connect skips cells marked dont_touch (ODB-0383), so the rst_n port buffers kept at their
# pin had no supply nets in the top's final database (grid pins, sign-off run 3). They are freed
# for the connection and marked again.
proc connect_all_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "supplies: [llength $kept] kept cells connected"
}

# EXTRACTION
# The routed database is extracted once and the SPEF read for each corner, as sign-off reads it:
# with one read_spef the fast corner's hold read 6 ps off. Extraction rewrites the session's wires
# without the router's patches, and the tile's ECO stage saved them so, which gave 13,073 V1 end
# caps without M2 in its GDS (V1.M2.EN.2 at sign-off). So a saved stage is extracted in an OpenROAD
# session of its own, and this session only reads the SPEF.
proc read_extracted {name} {
  global build_dir corners flow_dir
  set spef $build_dir/$name.spef
  file delete $spef
  set log $build_dir/logs/${name}_extract.log
  exec env EXTRACT_DB=$build_dir/$name.odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $flow_dir/common/extract.tcl \
    > $log 2>@1
  if {![file isfile $spef]} {
    error "extraction of $name.odb wrote no SPEF (see $log)"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# SIGN-OFF TIMING OF A STAGE
# The repair sessions time both corners at once with the flow's own margins, so their slack is not
# sign-off's. A saved and extracted stage is timed again in one session for each mode and corner,
# as sign-off times it, and those figures are the stage's: setup at the slow corner and hold at the
# fast one, the worst of both modes.
proc signoff_timing {name} {
  global build_dir flow_dir design
  set sessions {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set environment [list THREADS=1 DESIGN=$design BUILD_DIR=$build_dir CORNERS=$corner STAGE_MODE=$mode \
        STAGE_DB=$build_dir/$name.odb STAGE_SPEF=$build_dir/$name.spef \
        STAGE_REPORT=$build_dir/reports/${name}_timing_${mode}_$corner.txt]
      if {[info exists ::env(TILE_DIR)]} {
        lappend environment TILE_DIR=$::env(TILE_DIR)
      }
      set log $build_dir/logs/${name}_timing_${mode}_$corner.log
      lappend sessions "env $environment openroad -no_init -no_splash -exit -threads 1 $flow_dir/common/stage_timing.tcl > $log 2>&1 &"
    }
  }
  exec sh -c "[join $sessions \n]\nwait"

  set figures {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set log $build_dir/logs/${name}_timing_${mode}_$corner.log
      set found 0
      set stream [open $log]
      foreach line [split [read $stream] \n] {
        if {[regexp {^STAGE TIMING \S+ \S+ setup (\S+) hold (\S+)$} $line -> setup hold]} {
          dict set figures setup_${mode}_$corner $setup
          dict set figures hold_${mode}_$corner $hold
          set found 1
        }
      }
      close $stream
      if {!$found} {
        error "stage timing of $name in $mode at $corner gave no figures (see $log)"
      }
    }
  }
  set channel [open $build_dir/reports/${name}_signoff_timing.txt w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
  return [dict create wns_ps [expr {min([dict get $figures setup_func_slow], [dict get $figures setup_shift_slow])}] \
    hold_ps [expr {min([dict get $figures hold_func_fast], [dict get $figures hold_shift_fast])}]]
}

# ECO ROUND
# {net {inst/pin master x y orient ...}} for every signal net, to find the nets that an edit touched.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Repairs the routed design on its extracted parasitics and routes what changed again. Cells that
# stay as they were are locked around legalization, so that only new and resized cells move, and
# only the nets whose pins changed or moved lose their wires.
proc eco_round {setup_margin hold_margin} {
  global max_utilization
  set block [ord::get_db_block]
  set before [net_signatures]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  # A level may move clock pins first (eco_clock_repair in its eco.tcl).
  if {[info procs eco_clock_repair] ne ""} {
    eco_clock_repair
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {[info exists ::eco_slew_sizing] && $::eco_slew_sizing} {
    size_slew_drivers 10
  }
  if {[info exists ::eco_slew_split_cell]} {
    split_slow_nets 10 $::eco_slew_split_cell
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
  repair_hold -hold_margin $hold_margin -max_utilization $max_utilization
  mend_hold $hold_margin

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set after [net_signatures]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental
  puts "eco: $changed nets changed"
  return $changed
}

# HOLD BY DELAY CELLS
# repair_hold left u_tile[7]/coef_data[9] and [12] at -35.5 and -30.1 ps in the session (-25.5 and
# -20.1 ps as sign-off times them) through both ECO rounds of run 13a, without a move on either
# (RSZ-0064), although their setup slack at SS was 680 ps. Each endpoint that is still below the
# margin afterwards gets a delay cell in front of its own pin, one cell a pass and at most three,
# while its setup slack in the session stays above setup_room.
proc mend_hold {margin} {
  global hold_mend_cell
  set setup_room 200.0
  set inserted 0
  unset_dont_use $hold_mend_cell
  for {set pass 0} {$pass < 3} {incr pass} {
    # The path ends are read before any other query, which would free them.
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max [expr {$margin - 0.001}]] {
      lappend ends [$path_end pin]
    }
    set pins {}
    foreach pin $ends {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slack_max] < $setup_room} {
        puts "hold mend: [get_full_name $pin] has too little setup slack"
        continue
      }
      lappend pins $pin
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      incr inserted
      insert_buffer -buffer_cell $hold_mend_cell -load_pins [list [get_full_name $pin]] \
        -buffer_name hold_mend -net_name hold_mend_net
      puts "hold mend: $hold_mend_cell in front of [get_full_name $pin]"
    }
  }
  set_dont_use $hold_mend_cell
  puts "hold mend: $inserted delay cells"
}

# ECO ROUTE
# An ECO's detailed route can stop at a pin of a net that no round touched (DRT-1231: no access
# point), as at u_axi.g_window_byte[3].byte_data[3]_reg/SE in the first routed tops of release 1.2
# (runs 12a and 12c). Taking that net's wires off and routing again left 560 spacing violations on
# M1 and M2, on 133 clock root nets that the round had not touched, and the router stopped there (run
# 12c). So the stage takes every signal and clock wire off, keeps the global routes as guides and
# routes the whole level again.
# Neither retry converged: both ended at 560 violations, and a detailed route of the unchanged
# routed top read back from disk met 548 of them and the same stop (run noop-route). Every one was a
# spacing of 18 nm on M1 or M2 between the rails and the landing of a via on a clock net's pin, where
# the tree's non-default rule asks 36 nm and the kit's rule 18 nm. The session that routed these
# wires reported none of them; read back from disk, the router counts them and cannot clear them.
# With every net taken back to the default rule, the same detailed route of the unchanged database
# ended its first pass with no violation (run noop-rule). So the ECO route takes every net back to
# the default rule first: the clock wires that stay keep the spacing that they were routed with, and
# a wire routed again meets the kit's rules, which are those that sign-off's drc checks.
proc route_eco {report} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco route: $cleared nets taken back to the default routing rule"
  if {![catch {detailed_route -verbose 1 -output_drc $report} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco route: DRT-1231, so the wires of all $count routed nets are taken off and routed again"
  detailed_route -verbose 1 -output_drc $report
}

# SLEW BY SIZING
# With only extracted parasitics in the session, repair_design finds slew misses but changes
# nothing (EST-0027): place3524, a BUFx3 on four tiles' col_data[27], stayed at 325 ps for the
# kit's 320 ps at SS (run top-r3). A driver whose output is within the margin of that limit is sized
# up in its family, up to three steps, until it clears or the family ends.
proc size_slew_drivers {margin} {
  set target [expr {320.0 * (1 - $margin / 100.0)}]
  set sized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach inst [get_cells *] {
      set master [get_property $inst ref_name]
      if {![regexp {^(.*x)p?\d+f?(_ASAP7_75t_SL|_ASAP7_75t_L)$} $master -> family flavour]} {
        continue
      }
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [net_slew $pin] > $target} {
          lappend drivers [list $inst $master $family $flavour]
          break
        }
      }
    }
    if {![llength $drivers]} {
      break
    }
    foreach driver $drivers {
      lassign $driver inst master family flavour
      set area [get_property [lindex [get_lib_cells */$master] 0] area]
      set candidates {}
      foreach cell [get_lib_cells -quiet */${family}*${flavour}] {
        set name [get_name $cell]
        if {[regexp "^${family}p?\\d+f?${flavour}\$" $name] && [get_property $cell area] > $area} {
          lappend candidates [list [get_property $cell area] $name]
        }
      }
      if {[llength $candidates]} {
        replace_cell [get_full_name $inst] [lindex [lsort -real -index 0 $candidates] 0 1]
        incr sized
      }
    }
  }
  puts "slew: $sized drivers sized up"
}

# SLEW BY SPLITTING
# Sizing cannot mend a net whose slew comes from its wire. In run 14a, place3611 (BUFx5, 13 ps at
# its own output) reached place3605/A 44 um away at 329 ps at SS through 26 fF of wire, and
# wire7265 (BUFx16f) reached the scan enables of 21 u_loader registers 60 um away at 336 ps at FF;
# the routes were longer than the global routes that repair_design had timed. A signal net whose
# load pins come within the margin of the kit's 320 ps at either corner gets a buffer halfway
# between its driver and those far loads, and the buffer drives them. Clock nets are left to the
# tree, and nets of tie cells, which never switch, are left out.
proc slow_nets {margin} {
  set target [expr {320.0 * (1 - $margin / 100.0)}]
  set block [ord::get_db_block]
  set splits {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set far {}
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        set clocked 1
        break
      }
      if {[net_slew [list $pin]] > $target} {
        lappend far $pin
      }
    }
    if {$clocked || ![llength $far]} {
      continue
    }
    # The driver's place: an instance pin's shapes, or the port's.
    set driver_xy {}
    set tied 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_xy [lrange [$iterm getAvgXY] 1 2]
        set tied [string match TIE* [[[$iterm getInst] getMaster] getName]]
      }
    }
    # A tie cell's net never switches: the session gives its macro pins a slew, sign-off none.
    if {$tied} {
      continue
    }
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $driver_xy]} {
      error "split_slow_nets: net $name has no driver"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $far {
      lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $far]
    set units [$block getDbUnitsPerMicron]
    set x [expr {([lindex $driver_xy 0] + $sum_x / $count) / 2.0 / $units}]
    set y [expr {([lindex $driver_xy 1] + $sum_y / $count) / 2.0 / $units}]
    lappend splits [list $name [lmap pin $far {get_full_name $pin}] $x $y [format %.1f [net_slew $far]]]
  }
  return $splits
}

proc split_slow_nets {margin cell} {
  set splits [slow_nets $margin]
  foreach split $splits {
    lassign $split name pins x y slew
    insert_buffer -buffer_cell $cell -net $name -load_pins $pins -location [list $x $y] \
      -buffer_name slew_split -net_name slew_split_net
    puts "slew split: $name, [llength $pins] loads up to $slew ps, $cell at ([format %.2f $x], [format %.2f $y])"
  }
  puts "slew split: [llength $splits] nets"
}

proc net_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
