source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/built.tcl
source $flow_dir/ola_top/setup.tcl
source $flow_dir/ola_top/clock.tcl
source $flow_dir/ola_top/eco.tcl
package require json
set_thread_count $::env(THREADS)

set block_dir $::env(START_DIR)
set cones_file $build_dir/cones.json
set fill_file $build_dir/reports/eco_fill.txt
set changes_file $build_dir/reports/eco_changes.txt
set chains_file $build_dir/reports/scan_chains.txt
set endpoints_file $build_dir/reports/eco_endpoints.txt
set swaps_file $build_dir/reports/eco_swaps.txt

# NEW CELLS
# Cells copied from the new netlist keep its names behind this prefix, since its gate and net names
# are numbered afresh and can meet the 1.0 ones. Added registers keep their own names.
set prefix clip_
# A new flip-flop hangs on a leaf net of its neighbours' depth with a pin within this reach, at most
# two on a leaf, and never on a port register's leaf (design review ECO-4). Flip-flops with no such
# leaf get a clock buffer of their own, shared by those within new_register_cluster um.
set new_register_reach 10
set new_register_load 2
set new_register_cluster 10

# A leaf is taken only if each of its registers has this much setup slack on the paths that it
# launches and hold slack on those that it captures. Two registers hung on a leaf made it 9.9 ps
# later, and a path launched there with 13.1 ps to spare missed by 13.6 ps (run clip-4).
set leaf_margin 15.0

# Names in the netlist escape their brackets in the database.
proc db_name {name} {
  string map {\[ \\[ \] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

proc change {kind name reason} {
  global changes
  lappend changes [list $kind $name $reason]
}

proc write_changes {} {
  global changes changes_file
  set channel [open $changes_file w]
  foreach entry $changes {
    puts $channel [join $entry "\t"]
  }
  close $channel
}

proc read_changes {} {
  global changes changes_file
  set changes {}
  set channel [open $changes_file]
  while {[gets $channel line] >= 0} {
    lappend changes [split $line "\t"]
  }
  close $channel
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc inst_xy {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# The net behind an input port's buffer, where the flow put one, so that a new load stays off the
# port's own net.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm [db_name $name]]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm $name]
  }
  if {$bterm eq "NULL"} {
    error "eco: port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

switch $::env(STAGE) {
  edit {
    read_db $block_dir/6_final.odb
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    clock_flow_constraints
    set_parasitics
    restrict_cells
    allow_slvt
    pad_cells
    foreach corner $corners {
      read_spef -corner $corner $block_dir/6_final.spef
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set changes {}
    report_stage 5_0_start

    # REGISTER MARGINS
    # A register that a new one joins on its leaf is clocked later, which costs setup on the paths
    # that it launches and hold on those that it captures. Each 1.0 register's smaller slack of the
    # two is taken before the edit.
    set register_margins {}
    foreach cell [all_registers -cells] {
      set margin 1e9
      foreach pin [get_pins -of_objects $cell] {
        switch [get_property $pin lib_pin_name] {
          QN - Q {
            set property slack_max
          }
          D - SI {
            set property slack_min
          }
          default {
            continue
          }
        }
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
          set margin [expr {min($margin, $slack)}]
        }
      }
      dict set register_margins [[sta::sta_to_db_inst $cell] getName] $margin
    }

    # FILL
    # The edits and repairs work on the design without fill, as the 1.0 flow did. Every filler is
    # written down and put back at the end unless a new cell stands on it.
    set channel [open $fill_file w]
    foreach inst [$block getInsts] {
      if {[string match FILLER* [[$inst getMaster] getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      }
    }
    close $channel
    remove_fillers

    set cones [json::json2dict [read [open $cones_file]]]
    set nets [dict get $cones nets]
    # Sources and changed sinks name registers as the 1.0 database does, renames resolved.
    global_route -start_incremental
    set before [net_signatures]

    # REMOVED REGISTERS
    foreach name [dict get $cones removed_registers] {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: removed register $name is not in the database"
      }
      odb::dbInst_destroy $inst
      change removed $name "register of 1.0 that the new RTL no longer has"
    }

    # ADDED REGISTERS
    # The scan twin of the synthesized flip-flop, as the 1.0 flow swapped them. Data, clock, scan
    # input and enable are connected below.
    set new_insts {}
    set new_registers {}
    foreach register [dict get $cones added_registers] {
      set master [dict get $register master]
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        error "eco: no scan twin for $master"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] \
        [db_name [dict get $register instance]]]
      lappend new_insts $inst
      lappend new_registers $inst
      change added [$inst getName] "register added by the new RTL"
    }

    # NET MAP
    # Each net that the copied cones read or drive, in the database.
    set net_map {}
    set ties {}
    foreach {name descriptor} $nets {
      switch [dict get $descriptor kind] {
        cone {
          set net [odb::dbNet_create $block $prefix[string map {" " ""} $name]]
        }
        source {
          set source [dict get $descriptor source]
          set type [dict get $source type]
          if {$type eq "port"} {
            set net [port_net [dict get $source pin]]
          } else {
            set instance [dict get $source instance]
            set inst [find_inst $instance]
            if {$inst eq "NULL"} {
              error "eco: source $instance of $name is not in the database"
            }
            set net [output_net $inst [dict get $source pin]]
          }
        }
        reuse {
          set net NULL
          foreach candidate [dict get $descriptor candidates] {
            if {[dict get $candidate instance] eq "null"} {
              set net [port_net [dict get $candidate pin]]
              break
            }
            # The driver keeps its name and function in the database, while its net can take
            # another name where the flow buffered a port.
            set driver [find_inst [dict get $candidate instance]]
            if {$driver eq "NULL"} {
              continue
            }
            set iterm [$driver findITerm [dict get $candidate pin]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
              set net [$iterm getNet]
              break
            }
          }
          if {$net eq "NULL"} {
            error "eco: no reused net of $name is in the database ([dict get $descriptor candidates])"
          }
        }
        const {
          set net [list const [dict get $descriptor value]]
        }
        default {
          error "eco: net $name has kind [dict get $descriptor kind]"
        }
      }
      dict set net_map $name $net
    }

    # Connects a new pin, with a tie cell of its own for a constant.
    proc connect_pin {iterm name} {
      global net_map prefix tie_hi tie_lo
      set net [dict get $net_map $name]
      if {[lindex $net 0] eq "const"} {
        set block [ord::get_db_block]
        lassign [expr {[lindex $net 1] ? $tie_hi : $tie_lo}] master pin
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
          "${prefix}tie_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        set net [odb::dbNet_create $block "[$tie getName]_$pin"]
        [$tie findITerm $pin] connect $net
        change added [$tie getName] "tie cell of a constant input of a copied cell"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }

    # CONE CELLS
    set cone_insts {}
    foreach cell [dict get $cones cells] {
      set master [$db findMaster [dict get $cell master]]
      if {$master eq "NULL"} {
        error "eco: no master [dict get $cell master]"
      }
      set inst [odb::dbInst_create $block $master $prefix[dict get $cell instance]]
      lappend new_insts $inst
      lappend cone_insts $inst
      change added [$inst getName] "gate of a changed register's cone"
    }
    foreach cell [dict get $cones cells] inst $cone_insts {
      dict for {pin name} [dict get $cell pins] {
        connect_pin [$inst findITerm $pin] $name
      }
    }

    foreach register [dict get $cones added_registers] inst $new_registers {
      foreach pin {D QN} {
        connect_pin [$inst findITerm $pin] [dict get $register pins $pin]
      }
    }

    # CHANGED SINKS
    # The old nets at the changed pins are swept below once nothing else reads them. The 1.0
    # registers whose inputs change are the endpoints that hold repair may buffer later.
    set old_nets {}
    set endpoints {}
    foreach sink [dict get $cones changed_sinks] {
      if {[dict get $sink pin] eq "CLK"} {
        if {[dict get $sink reason] ne "added"} {
          error "eco: the clock of [dict get $sink instance] changes, which this script does not handle"
        }
        continue
      }
      if {[dict get $sink reason] eq "added"} {
        continue
      }
      if {[dict get $sink kind] eq "port"} {
        error "eco: output port [dict get $sink pin] changes, which this script does not handle"
      }
      set instance [dict get $sink instance]
      set inst [find_inst $instance]
      if {$inst eq "NULL"} {
        error "eco: changed sink $instance is not in the database"
      }
      lappend endpoints [$inst getName]
      set iterm [$inst findITerm [dict get $sink pin]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend old_nets $old
      }
      connect_pin $iterm [dict get $sink net]
    }

    # SWEEP
    # A gate whose outputs drive nothing is removed, and its input nets are looked at in turn.
    # Registers, macros, clock gates, port buffers and cells marked dont_touch stay.
    set swept 0
    while {[llength $old_nets]} {
      set net [lindex $old_nets end]
      set old_nets [lrange $old_nets 0 end-1]
      if {[llength [$net getBTerms]]} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads} {
        continue
      }
      if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
      }
      set master [[$driver getMaster] getName]
      if {[is_register $driver] || [[$driver getMaster] isBlock] || [string match ICG* $master] \
          || [$driver isDoNotTouch]} {
        continue
      }
      set outputs_used 0
      set inputs {}
      foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal] && $other ne $net} {
          if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
            set outputs_used 1
          }
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $other
        }
      }
      if {$outputs_used} {
        continue
      }
      if {[lsearch -exact [lmap input $inputs {llength [$input getBTerms]}] 1] >= 0} {
        continue
      }
      change removed [$driver getName] "gate of 1.0 left without loads by the changed cones"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr swept
      lappend old_nets {*}$inputs
    }
    puts "eco: [llength $new_insts] cells added, $swept gates swept"

    # PLACEMENT
    # Each new cell starts at the median of the drivers of its inputs and the loads of its outputs,
    # ten times over so that a chain of new cells spreads between its ends, and is then legalized
    # with every 1.0 cell locked. The median keeps a far reset or enable driver from pulling it
    # away. A new register stands by the driver of its data input: a flag register midway to its
    # loads put 40 ps of wire on the reduction's saturation select (run clip-2).
    proc median {values} {
      set sorted [lsort -real $values]
      lindex $sorted [expr {[llength $sorted] / 2}]
    }
    set placed {}
    foreach inst $new_insts {
      dict set placed [$inst getName] ""
    }
    for {set pass 0} {$pass < 10} {incr pass} {
      foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} {
            continue
          }
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} {
              continue
            }
            if {[dict exists $placed [$other_inst getName]]} {
              set where [dict get $placed [$other_inst getName]]
              if {$where eq ""} {
                continue
              }
              lassign $where x y
            } else {
              lassign [$other getAvgXY] found x y
              if {!$found} {
                lassign [inst_xy $other_inst] x y
                set x [expr {$x * $dbu}]
                set y [expr {$y * $dbu}]
              }
            }
            lappend xs $x
            lappend ys $y
          }
        }
        if {[llength $xs]} {
          dict set placed [$inst getName] [list [median $xs] [median $ys]]
        }
      }
    }
    foreach inst $new_insts {
      set where [dict get $placed [$inst getName]]
      if {$where eq ""} {
        error "eco: [$inst getName] has no placed neighbour"
      }
      lassign $where x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set worst 0.0
    foreach inst $new_insts {
      lassign [dict get $placed [$inst getName]] x y
      lassign [$inst getLocation] lx ly
      set moved [expr {(abs($lx - $x) + abs($ly - $y)) / $dbu}]
      set worst [expr {max($worst, $moved)}]
    }
    puts [format "eco: new cells legalized, the furthest %.1f um from its start" $worst]

    # NEAREST COPY
    # A new input on a net that the flow buffered into a tree (a reset, an enable, more than
    # tree_loads sinks over all its copies) moves to the copy whose buffer stands nearest, so that
    # no new wire crosses the die. Other buffered nets keep their first driver: the reduction's
    # saturation select, taken from a repair buffer with eleven loads, missed setup by 37.1 ps (run
    # clip-2). Only 1.0 buffers count, since a new cell could otherwise take its own output as its
    # input.
    set tree_loads 32
    proc buffered_copies {net} {
      global placed
      set copies [list $net]
      set seen [dict create $net 1]
      for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]
              && ![dict exists $placed [$inst getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [$out getSigType] ne "CLOCK" && ![dict exists $seen $out]} {
              dict set seen $out 1
              lappend copies $out
            }
          }
        }
      }
      return $copies
    }
    set switched 0
    set drivers {}
    foreach inst $new_insts {
      lassign [inst_xy $inst] x y
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {![dict exists $drivers $net]} {
          set places {}
          set copies [buffered_copies $net]
          set sinks 0
          foreach copy $copies {
            foreach other [$copy getITerms] {
              if {[$other isOutputSignal]} {
                lappend places [list $copy {*}[inst_xy [$other getInst]]]
              } else {
                incr sinks
              }
            }
          }
          if {$sinks <= $tree_loads} {
            set places {}
          }
          dict set drivers $net $places
        }
        set best ""
        foreach place [dict get $drivers $net] {
          lassign $place copy dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $copy]
          }
        }
        if {$best ne "" && [lindex $best 1] ne $net} {
          $iterm disconnect
          $iterm connect [lindex $best 1]
          incr switched
        }
      }
    }
    puts "eco: $switched new inputs moved to a nearer buffered copy of their net"

    # CLOCK LEAVES
    # Leaf nets of clk: driven by a clock buffer not behind a clock gate, with registers alone as
    # sinks. Each gets its depth from the clock pin and the mean of its sinks.
    proc clock_root {net} {
      for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
          return [list $depth [$bterm getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
          return {-1 ""}
        }
        set net [[$driver findITerm A] getNet]
      }
      return {-1 ""}
    }
    set port_regs {}
    foreach name [port_registers] {
      dict set port_regs $name 1
    }
    set leaves {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $clock_buffer || [behind_clock_gate $inst]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set sinks {}
      set others 0
      set port_leaf 0
      set margin 1e9
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {![is_register $sink]} {
          incr others
        } elseif {[dict exists $port_regs [$sink getName]]} {
          set port_leaf 1
        }
        if {[dict exists $register_margins [$sink getName]]} {
          set margin [expr {min($margin, [dict get $register_margins [$sink getName]])}]
        }
        lappend sinks $sink
      }
      lassign [clock_root $net] depth root
      if {$others || ![llength $sinks] || $root ne "clk"} {
        continue
      }
      set xs [lmap sink $sinks {lindex [inst_xy $sink] 0}]
      set ys [lmap sink $sinks {lindex [inst_xy $sink] 1}]
      dict set leaves [$net getName] [list $net $depth $port_leaf \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $inst $margin]
    }

    # NEW REGISTER CLOCKS
    # The depth wanted is that of the leaf of the nearest 1.0 register clocked by clk. A leaf is
    # judged by its pin nearest to the new register, since the new wire starts there: hung 25 um
    # from its sinks' centre, two registers made a leaf's sinks 16 ps later (run clip-3).
    proc nearest_pin {net x y} {
      set best 1e9
      foreach iterm [$net getITerms] {
        lassign [inst_xy [$iterm getInst]] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
      }
      return $best
    }
    set clk_registers {}
    dict for {name leaf} $leaves {
      foreach iterm [[lindex $leaf 0] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $new_registers} {
          lappend clk_registers [list [$iterm getInst] [lindex $leaf 1] {*}[inst_xy [$iterm getInst]]]
        }
      }
    }
    set hung {}
    set own {}
    set clock_nets {}
    foreach inst $new_registers {
      lassign [inst_xy $inst] x y
      set nearest ""
      foreach entry $clk_registers {
        lassign $entry other depth ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $depth]
        }
      }
      set depth [lindex $nearest 1]
      set best ""
      set short 0
      dict for {name leaf} $leaves {
        lassign $leaf net leaf_depth port_leaf lx ly driver margin
        if {$leaf_depth != $depth || $port_leaf} {
          continue
        }
        if {[dict exists $hung $name] && [dict get $hung $name] >= $new_register_load} {
          continue
        }
        if {abs($lx - $x) + abs($ly - $y) > $new_register_reach + 30} {
          continue
        }
        set distance [nearest_pin $net $x $y]
        if {$distance > $new_register_reach} {
          continue
        }
        if {$margin < $leaf_margin} {
          incr short
          continue
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
      set clock [$inst findITerm CLK]
      if {$best eq ""} {
        puts "clock: [$inst getName] has no free leaf of depth $depth ($short in reach short of margin)"
        lappend own [list $inst $depth]
        continue
      }
      $clock connect [lindex $best 1]
      dict incr hung [[lindex $best 1] getName]
      lappend clock_nets [[lindex $best 1] getName]
      puts [format "clock: %s on %s (depth %d), %.1f um from its nearest pin" [$inst getName] \
        [[lindex $best 1] getName] $depth [lindex $best 0]]
    }

    # A clock buffer of their own for the rest, on the net that drives the nearest leaf buffer of
    # their depth, so that the depth stays. It stands beside that leaf buffer and drives the long
    # wire itself: placed by its registers, a buffer put 40 um of wire on a net that drives leaf
    # buffers and made the loader's coefficient registers 30 ps later (run clip-3).
    set clock_buffers 0
    while {[llength $own]} {
      lassign [lindex $own 0] first depth
      lassign [inst_xy $first] x y
      set group {}
      set rest {}
      foreach entry $own {
        lassign [inst_xy [lindex $entry 0]] ox oy
        if {[lindex $entry 1] == $depth && abs($ox - $x) + abs($oy - $y) <= $new_register_cluster} {
          lappend group [lindex $entry 0]
        } else {
          lappend rest $entry
        }
      }
      set own $rest
      set best ""
      dict for {name leaf} $leaves {
        lassign $leaf net leaf_depth port_leaf lx ly driver
        if {$leaf_depth != $depth} {
          continue
        }
        lassign [inst_xy $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $driver]
        }
      }
      set parent [[[lindex $best 1] findITerm A] getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] ${prefix}clkbuf_[incr clock_buffers]]
      set net [odb::dbNet_create $block "[$buffer getName]_clk"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      foreach inst $group {
        [$inst findITerm CLK] connect $net
      }
      lassign [[lindex $best 1] getLocation] bx by
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
      lappend new_insts $buffer
      lappend clock_nets [$parent getName] [$net getName]
      change added [$buffer getName] "clock buffer of new registers with no free leaf of their depth"
      puts [format "clock: buffer %s on %s for %d registers (depth %d)" [$buffer getName] [$parent getName] \
        [llength $group] $depth]
    }

    # SCAN
    # Each new flip-flop goes into the chain ahead of the nearest chain flip-flop on its own clock
    # net, else the nearest one clocked by clk: it takes that flip-flop's scan input and drives it.
    set chain_lines {}
    set channel [open $block_dir/reports/scan_chains.txt]
    while {[gets $channel line] >= 0} {
      lappend chain_lines $line
    }
    close $channel
    set stitched {}
    foreach inst $new_registers {
      set leaf [[$inst findITerm CLK] getNet]
      lassign [inst_xy $inst] x y
      set best ""
      foreach entry $clk_registers {
        lassign $entry other depth ox oy
        if {[$other findITerm SI] eq "NULL" || [dict exists $stitched [$other getName]]} {
          continue
        }
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {[[$other findITerm CLK] getNet] ne $leaf} {
          set distance [expr {$distance + 1000}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other]
        }
      }
      set next [lindex $best 1]
      dict set stitched [$next getName] 1
      lappend endpoints [$next getName]
      set scan_in [[$next findITerm SI] getNet]
      [$inst findITerm SI] connect $scan_in
      [$inst findITerm SE] connect [[$next findITerm SE] getNet]
      [$next findITerm SI] disconnect
      [$next findITerm SI] connect [output_net $inst QN]
      set index [lsearch -exact $chain_lines "  [$next getName] "]
      if {$index < 0} {
        error "eco: [$next getName] is in no chain of $block_dir/reports/scan_chains.txt"
      }
      set chain_lines [linsert $chain_lines $index "  [$inst getName] "]
      puts "scan: [$inst getName] ahead of [$next getName]"
    }
    set channel [open $chains_file w]
    set count 0
    set header -1
    foreach line $chain_lines {
      if {[regexp {^chain (\S+) (\S+) \d+$} $line -> scan_in scan_out]} {
        if {$header >= 0} {
          lset chain_lines $header "chain $header_in $header_out $count"
        }
        set header [lsearch -exact $chain_lines $line]
        set header_in $scan_in
        set header_out $scan_out
        set count 0
      } else {
        incr count
      }
    }
    lset chain_lines $header "chain $header_in $header_out $count"
    puts $channel [join $chain_lines \n]
    close $channel

    # CLOCK BUFFERS PLACED
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni [lmap new $new_insts {$new getName}]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # CHANGED NETS
    # Only nets whose pins changed or moved lose their wires and are routed again.
    set after [net_signatures]
    set rerouted {}
    dict for {name pins} $after {
      if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
      }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_edit_congestion.rpt
    puts "eco: [llength $rerouted] nets to route"
    set channel [open $build_dir/reports/eco_rerouted.txt w]
    puts $channel [join $rerouted \n]
    close $channel
    write_changes
    set channel [open $build_dir/reports/eco_clock_nets.txt w]
    puts $channel [join [lsort -unique $clock_nets] \n]
    close $channel
    set channel [open $endpoints_file w]
    puts $channel [join [lsort -unique $endpoints] \n]
    close $channel
    save_stage 5_1_edit
    report_stage 5_1_edit
  }

  detail {
    load_built_stage 5_1_edit
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -verbose 1 -output_drc $build_dir/reports/5_2_route_drc.rpt
    save_stage 5_2_route
  }

  eco {
    # The SDC's port budgets count from the register nearest the mean clock arrival. Read before the
    # parasitics, as the flow reads it, the SDC took a register 40 ps later than the one that the
    # extracted arrivals give, and the raster and intensity inputs read -20 ps that sign-off does not
    # see (run clip-2). So the extraction is read first here, as sign-off reads it.
    file delete $swaps_file
    read_db $build_dir/5_2_route.odb
    read_extracted 5_2_route
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    clock_flow_constraints
    set_parasitics
    set_wire_rc -clock -layer M5
    restrict_cells
    allow_slvt
    pad_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    report_stage 5_3_eco_before
    set block [ord::get_db_block]
    read_changes

    # REPAIR
    # Repair may buffer any net and size any cell, but removes no buffer, clones no gate and swaps
    # no pin. Every 1.0 cell that it sized is sized back, so 1.0 cells keep their masters and
    # places, and only new cells and buffers mend the new paths.
    set present {}
    foreach inst [$block getInsts] {
      dict set present [$inst getName] [[$inst getMaster] getName]
    }
    set added {}
    foreach entry $changes {
      if {[lindex $entry 0] eq "added"} {
        dict set added [lindex $entry 1] 1
      }
    }
    for {set round 1} {$round <= $eco_rounds} {incr round} {
      set before [net_signatures]
      global_route -start_incremental
      repair_design -slew_margin 10 -cap_margin 10
      repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning \
        -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap -repair_tns 100 -max_utilization $max_utilization
      repair_hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
      set restored 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $present $name] && ![dict exists $added $name]
            && [dict get $present $name] ne [[$inst getMaster] getName]} {
          replace_cell $name [dict get $present $name]
          incr restored
        }
      }
      dict for {name master} $present {
        if {![dict exists $added $name] && [$block findInst $name] eq "NULL"} {
          error "eco: repair removed $name, a cell of 1.0"
        }
      }
      set locked {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $present $name] && ![dict exists $added $name]} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      set rerouted 0
      dict for {name pins} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
          set net [$block findNet $name]
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          incr rerouted
        }
      }
      global_route -end_incremental
      puts "eco: round $round, $restored cells of 1.0 sized back, $rerouted nets changed"
      if {!$rerouted} {
        break
      }
      detailed_route -verbose 1 -output_drc $build_dir/reports/5_3_eco_drc_$round.rpt
      save_stage 5_3_eco
      read_extracted 5_3_eco
      report_stage 5_3_eco_round$round
    }

    # Repair's cells take the prefix of the ECO's own cells.
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $present $name]} {
        $inst rename $prefix$name
        change added [$inst getName] "buffer of timing repair"
      }
    }
    write_changes
    save_stage 5_3_eco

    # THRESHOLD SWAP
    # Paths that the rounds leave short of the margin are mended by swapping cells to their SLVT
    # twins, whose LEF differs only in the threshold implant. The rounds size back every 1.0 cell
    # that repair sized, which undid the fix of the loader's coefficient path in run clip-4
    # (-13.6 ps), and the swap alone took that database to +7.7 ps (run vt-1). Repair drops the
    # wires of the nets at each cell that it swaps, so it only chooses the swaps here, and the final
    # stage makes them on the saved database, where every wire and the extraction stay as they are.
    # Cells with less than twice the hold margin at an output are left alone, so that hold keeps its
    # figure.
    set guarded {}
    foreach cell [get_cells *] {
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < 2 * $eco_hold_margin} {
          lappend guarded $cell
          break
        }
      }
    }
    if {[llength $guarded]} {
      set_dont_touch $guarded
    }
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -repair_tns 100 \
      -max_utilization $max_utilization
    set swaps 0
    set channel [open $swaps_file w]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
        puts $channel [join [list $name [dict get $masters $name] $master] "\t"]
        incr swaps
      }
    }
    close $channel
    puts "eco: [llength $guarded] cells kept for hold, $swaps cells to swap to SLVT"
  }

  final {
    load_built_stage 5_3_eco
    set block [ord::get_db_block]
    set db [ord::get_db]
    read_changes

    # THRESHOLD SWAP
    set added {}
    foreach entry $changes {
      if {[lindex $entry 0] eq "added"} {
        dict set added [lindex $entry 1] 1
      }
    }
    set wired [routed_nets]
    set swapped 0
    set channel [open $swaps_file]
    while {[gets $channel line] >= 0} {
      lassign [split $line "\t"] name from to
      set inst [$block findInst $name]
      set master [$db findMaster $to]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || $master eq "NULL"
          || [$master getWidth] != [[$inst getMaster] getWidth]} {
        error "eco: cannot swap $name from $from to $to"
      }
      $inst swapMaster $master
      if {![dict exists $added $name]} {
        incr swapped
      }
    }
    close $channel
    if {[routed_nets] != $wired} {
      error "eco: the threshold swap changed the number of routed nets"
    }
    puts "eco: $swapped cells of 1.0 swapped to SLVT"

    # FILL
    # Each 1.0 filler returns to its place unless a new cell stands there. Gaps left by swept gates
    # and taken fill are filled again with fillers of their own prefix.
    # Only new cells can stand on a 1.0 filler, since every 1.0 cell kept its place.
    set occupied {}
    foreach entry $changes {
      lassign $entry kind name
      if {$kind ne "added"} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $name]
    }
    set restored 0
    set channel [open $fill_file]
    while {[gets $channel line] >= 0} {
      lassign $line name master x y orient
      set width [[$db findMaster $master] getWidth]
      set blocker ""
      if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
          lassign $span low high owner
          if {$low < $x + $width && $high > $x} {
            set blocker $owner
            break
          }
        }
      }
      if {$blocker ne ""} {
        change removed $name "filler under new cell $blocker"
        continue
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
    close $channel
    filler_placement -prefix CLIPFILL_ $fill_cells
    foreach inst [$block getInsts] {
      if {[string match CLIPFILL_* [$inst getName]]} {
        change added [$inst getName] "filler in a gap that the ECO opened"
      }
    }
    puts "fill: $restored fillers of 1.0 restored"
    connect_all_supplies
    check_placement -verbose
    rename_port_named_nets
    write_changes
    save_stage 6_final
    write_def $build_dir/6_final.def

    # REPORTS
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/6_final.spef
    read_spef $build_dir/6_final.spef
    report_stage 6_final
  }
}
