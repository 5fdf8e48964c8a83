# CLOCK STRUCTURE
# clk reaches the top's registers through one tree from its pin, balanced among themselves. The
# macros' clock pins are kept off that tree and hung on it afterwards, each through a clock buffer
# of its own, on the tree net whose arrival suits it:
# - each tile's clock pin where the tree arrives the tile's own insertion (tile_latency) before
#   the mean register arrival, so that the tile's registers line up with the top's;
# - each SRAM clock pin's gate where the tree, with the gate's own delay, brings the pin
#   sram_clock_lead before the mean at the fast corner, so that the SRAMs' 50 ps input hold is met
#   by the clock and not by delay cells. The pin stays on its gate throughout.
# Port registers further than port_register_window from the mean move to a nearby leaf net nearer
# the mean, so that the port budgets hold. aclk has its own tree, and gets root buffers until its
# mean arrival is within 15 ps of clk's, because the two are divided 2:1 outside the block and timed
# as one.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# TILES
# The tile's slow view gives 170 ps from its clock pin to its registers (max_clock_tree_path), so a
# tile's clock pin is to arrive that much before the mean register arrival at the slow corner. Each
# tile gets a buffer of its own beside its pin, whose input may hang on any tree net: the tree's
# early nets run in the spine and channels, up to 100 um from the pins. A driver is chosen by its
# miss in ps plus 0.3 times its distance in um.
set tile_latency 170
set tile_wire_weight 0.3

# SRAMS
# The SRAM views ask 50 ps of hold at every input. The registers that drive those inputs stand
# beside them, so at the fast corner their clock-to-output and wire give about 25 ps, and the
# clock must come about 35 ps early for hold with the 8 ps uncertainty. It is asked 55 ps early,
# which costs the inputs' setup about 90 ps at the slow corner, where they have over 500 ps to spare.
# Each SRAM gets a buffer of its own, whose input hangs on a tree net within 40 um: a longer branch
# slowed every sink of its net (run top-grt1).
set sram_clock_lead 55
set sram_wire_weight 0.3
set sram_reach 40

# PORT REGISTERS
# Sign-off allows a port register 5% of the period (44.45 ps) from the mean arrival. Registers
# further off than 35 ps move to a leaf net within 30 um whose sinks arrive at least 10 ps nearer
# the mean. With 25 ps, 49 registers between 25 and 44 ps off, which sign-off allows, got a clock
# buffer of their own (run top-r5); 35 ps leaves about 10 ps for the difference between the tree's
# estimate and the extracted wires.
set port_register_window 35
set port_register_reach 30
# After the tree of run top-grt1, 47 registers moved onto two leaf nets, whose buffers then came
# 170 ps late at the fast corner and left -85.7 ps of hold on the raster inputs. A leaf takes at
# most two more registers.
set port_register_load 2
set port_register_weight 0.3
set port_register_cluster 10

# SCAN CHAINS
# After the tree of run top-grt1, hold repair put 2,656 cells on 2,601 endpoints, 1,752 of them scan
# inputs, whose shift paths hop between leaf nets with the skew between them (2,036 of the cells in
# the east band). The chains are stitched again after the tree, grouped by clock leaf.
set restitch_after_tree 1

# CLOCK BALANCE
# At the top the register tree of clk came out about 200 ps later than that of aclk.
set clock_balance {aclk clk}

# FLOW-ONLY HOLD MARGIN AT THE TILES
# Hold inside the top's flow is judged against the tiles' views, and flat timing read 1.1 ps of
# hold missing at a tile's col_data pin where the view had met it (sign-off run 3). The tiles' clock
# pins get 10 ps more hold uncertainty in the flow's sessions only, so repair leaves that margin.
set tile_hold_margin 10

# FLOW-ONLY HOLD MARGIN AT THE PORT REGISTERS
# The port budgets count from the register nearest the mean clock arrival. Sign-off picks it with
# extracted wires and one corner loaded, and the flow with the session's parasitics at both corners,
# so the two can count from registers some picoseconds apart: scan_in[4] into u_reduce held +5.7 ps
# of hold in the ECO stage and -0.2 ps at sign-off (run top-r3). The registers that an input reaches
# get 10 ps more hold uncertainty in the flow. An input that reaches 20 registers or more (scan_en,
# aresetn, iout_ready) has a buffer tree of its own, whose delay covers the difference, and is left
# out.
set port_hold_margin 10

# FLOW-ONLY SETUP MARGIN AT THE INPUT REGISTERS
# The same difference holds for setup, and flat timing counts from a third register, since its mean
# takes in the tiles' registers. From iout_ready to u_overlap.iout_data, the ECO read +24.3 ps,
# sign-off +7.9 ps and flat timing -17.5 ps at SS, while the OR3x1 on the path took 112 ps (the
# first closing run). The registers that a data input reaches get 35 ps more setup uncertainty in
# the flow, so that repair leaves the input paths the difference of both.
set port_setup_margin 35

# A pin's own uncertainty replaces its clock's for both checks, and a side that is not given at the
# pin counts as 0 ps. So each pin that gets one side here gets the SDC's other side as well (27 ps
# setup, 8 ps hold). Without it the ECO of the first clean build of commit d337cdb read +6.6 ps of
# hold from s_axi_wvalid into u_axi.write_ready_reg, with no uncertainty on that port register, where
# sign-off read -0.0 ps with its 8 ps.
proc clock_flow_constraints {} {
  global tile_hold_margin port_hold_margin port_setup_margin
  set_clock_uncertainty -hold [expr {8 + $tile_hold_margin}] [get_pins u_tile*/clk]
  set_clock_uncertainty -setup 27 [get_pins u_tile*/clk]

  set setup_pins {}
  foreach port [get_ports -filter "direction == input"] {
    if {![regexp {^(rin_|iout_|s_axi_)} [get_full_name $port]]} {
      continue
    }
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 4000 -endpoint_path_count 1] {
      if {[$end is_check] && ![$end is_output_delay]} {
        set inst [get_cells -of_objects [$end pin]]
        if {![get_property $inst is_macro]} {
          lappend setup_pins {*}[get_pins -of_objects $inst -filter "is_clock"]
        }
      }
    }
  }
  if {[llength $setup_pins]} {
    set_clock_uncertainty -setup [expr {27 + $port_setup_margin}] [lsort -unique $setup_pins]
    set_clock_uncertainty -hold 8 [lsort -unique $setup_pins]
  }
  puts "port setup margin: [llength [lsort -unique $setup_pins]] register clock pins"

  set clock_pins {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk aclk scan_en aresetn}} {
      continue
    }
    set ends [find_timing_paths -from $port -path_delay min -group_path_count 20 -endpoint_path_count 1]
    if {[llength $ends] >= 20} {
      continue
    }
    foreach end $ends {
      if {[$end is_check] && ![$end is_output_delay]} {
        set inst [get_cells -of_objects [$end pin]]
        if {![get_property $inst is_macro]} {
          lappend clock_pins {*}[get_pins -of_objects $inst -filter "is_clock"]
        }
      }
    }
  }
  if {[llength $clock_pins]} {
    set_clock_uncertainty -hold [expr {8 + $port_hold_margin}] [lsort -unique $clock_pins]
    set no_setup {}
    foreach pin [lsort -unique $clock_pins] {
      if {$pin ni $setup_pins} {
        lappend no_setup $pin
      }
    }
    if {[llength $no_setup]} {
      set_clock_uncertainty -setup 27 $no_setup
    }
  }
  puts "port hold margin: [llength [lsort -unique $clock_pins]] register clock pins"
}

# SRAM CLOCK GATES
# Every SRAM clock pin has a gate of its own, which drives that pin alone. The tree must not reach
# the pin past its gate, or the gate would drive nothing and the macro would be clocked every cycle.
proc sram_clock_pins {} {
  global sram_masters
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc sram_clock_gate {iterm} {
  set net [$iterm getNet]
  set label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$net eq "NULL"} {
    error "clock: $label is on no net"
  }
  set driver ""
  set sinks 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      incr sinks
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || $sinks != 1} {
    error "clock: $label is not driven by a clock gate of its own"
  }
  return $driver
}

# Takes the tiles' clock pins and the SRAM gates' clock pins off their nets before the tree, and
# moves each SRAM gate beside its pin, to be legalized with the tree's buffers.
proc detach_clock_pins {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ola_tile"} {
      set iterm [$inst findITerm clk]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr count
      }
    }
  }
  foreach iterm [sram_clock_pins] {
    set gate [sram_clock_gate $iterm]
    [$gate findITerm CLK] disconnect
    lassign [$iterm getAvgXY] found x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr count
  }
  puts "clock: $count tile and SRAM gate clock pins detached before the tree"
}

# {output arrival_ps x_um y_um} of every clock buffer of the clk tree at a corner, leaving out the
# buffers behind a clock gate (in run top-r4's first tree the reset register's own buffer was hung on
# a leaf of the loader's gated capture clock 100 um away) and the tree builder's dummy loads, whose
# output drives no net (ODB-0440 in the first test of the gated leaves' split).
proc clock_drivers {corner} {
  global clock_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer || [behind_clock_gate $inst]
        || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/Y]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $corner]} {
      continue
    }
    set box [$inst getBBox]
    lappend drivers [list [$inst findITerm Y] [expr {1e12 * [dict get $arrivals clk $corner]}] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $drivers
}

# FAR SINKS
# The loader's eight capture groups of 200 registers each spread over the east band's south half,
# and the tree builder put some registers on a leaf whose buffer stood up to 70 um away: sign-off
# read clock slews up to 184 ps at TT for 60 ps on 193 pins, 191 of them on those gated trees and two
# on u_reduce's term registers in a channel, 50 and 57 um from their drivers (run top-r3). Buffering
# every long clock wire added 150 ps of insertion (run top-r4). So only the registers far from the
# buffer that drives their clock get a buffer of their own, one for each group within
# far_sink_group of each other, beside the group: behind a clock gate from gated_sink_reach on, and
# elsewhere from clock_sink_reach on, which leaves the balanced trees of clk and aclk alone but for
# the registers that missed the limit. The new buffer hangs on the net that drives the old one, so
# the registers keep their depth in the tree.
set gated_sink_reach 20
set clock_sink_reach 40
set far_sink_group 10

proc split_far_sinks {} {
  global clock_buffer gated_sink_reach clock_sink_reach far_sink_group
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $clock_buffer]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_buffer} {
      lappend drivers $inst
    }
  }
  set count 0
  set moved 0
  foreach inst $drivers {
    set net [[$inst findITerm Y] getNet]
    set parent [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $parent eq "NULL"} {
      continue
    }
    set reach [expr {[behind_clock_gate $inst] ? $gated_sink_reach : $clock_sink_reach}]
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"
          || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      if {abs($x - $x0) + abs($y - $y0) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    set groups {}
    foreach sink $far {
      lassign $sink iterm x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex [lindex $groups $index] 0] seed sx sy
        if {abs($x - $sx) + abs($y - $sy) <= $far_sink_group} {
          lset groups $index [concat [lindex $groups $index] [list $sink]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $sink]
      }
    }
    foreach group $groups {
      set name far_sink_[incr count]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set split [odb::dbNet_create $block ${name}_clock]
      $split setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $split
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $split
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr moved
      }
      set n [llength $group]
      $buffer setLocation [expr {round(($sx / $n - 1.0) * $dbu)}] [expr {round($sy / $n * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "clock: $moved far registers on $count buffers of their own"
}

# Whether a clock gate drives the buffer's input, through buffers and inverters.
proc behind_clock_gate {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Connects each pin to the driver of the least miss of target_ps plus weight times distance in um,
# among the drivers within reach. Drivers named in taken are skipped; the chosen one is returned.
proc hang_on_tree {iterm drivers target weight reach taken label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set best ""
  foreach driver $drivers {
    lassign $driver output arrival dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $reach || $output in $taken} {
      continue
    }
    set score [expr {abs($arrival - $target) + $weight * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $output $arrival $distance]
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best score output arrival distance
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$output getNet]
  puts [format "clock: %s %s/%s on %s, driver at %.1f ps and %.1f um, target %.1f ps" $label \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$output getNet] getName] $arrival $distance $target]
  return $output
}

# The arrival in ps at a corner of the first pin that a buffer drives, or past an SRAM gate, of
# the SRAM pin that the gate drives.
proc buffer_sink_arrival {buffer corner} {
  foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$pin getInst] ne $buffer} {
      set pin [past_clock_gate $pin]
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
      return [expr {1e12 * [dict get $arrivals clk $corner]}]
    }
  }
  error "clock: [$buffer getName] drives nothing"
}

proc past_clock_gate {pin} {
  set gate [$pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return $pin
  }
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink getInst] ne $gate} {
      return $sink
    }
  }
  error "clock: [$gate getName] drives nothing"
}

# Hangs each macro's clock pins on the tree through a clock buffer of their own beside them, so
# that they arrive lead ps before the mean register arrival at the corner. A buffer's input goes on
# the driver within reach that fits. Three passes then move each buffer whose pins miss by more
# than 8 ps to a driver earlier or later by the miss, and a macro that is not exclusive then goes
# back to the driver of its least miss. With unbuffer, a macro that its own buffer
# makes later than the mean is hung on the driver's net directly and the buffer removed. With
# exclusive, no two macros share a driver, or one net would span the array. With cluster, pins
# within that many um of a group's first pin share its buffer, placed at their centre.
proc hang_macro_clocks {iterms corner lead weight reach exclusive label {unbuffer 1} {cluster 0}} {
  global clock_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $clock_buffer]
  set groups {}
  set seeds {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    foreach {seed place} $seeds {
      if {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu) <= $cluster} {
        set name $seed
        break
      }
    }
    if {![dict exists $groups $name]} {
      lappend seeds $name [list $x $y]
    }
    dict lappend groups $name $iterm
  }
  set inputs {}
  dict for {name pins} $groups {
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach iterm $pins {
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {$cluster > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    } else {
      lassign [[lindex $pins 0] getAvgXY] found x y
    }
    $buffer setLocation [expr {$x - 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }

  sta::worst_slack -max
  set drivers [clock_drivers $corner]
  set target [expr {[mean_clock_arrival clk $corner] - $lead}]
  set chosen {}
  foreach input $inputs {
    set taken [expr {$exclusive ? [dict values $chosen] : {}}]
    set output [hang_on_tree $input $drivers [expr {$target - 10}] $weight $reach $taken $label]
    if {$output eq ""} {
      set output [hang_on_tree $input $drivers [expr {$target - 10}] $weight 1e9 $taken $label]
    }
    dict set chosen $input $output
  }

  set best {}
  for {set pass 0} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set wanted [expr {[mean_clock_arrival clk $corner] - $lead}]
    foreach input $inputs {
      set miss [expr {[buffer_sink_arrival [$input getInst] $corner] - $wanted}]
      if {![dict exists $best $input] || abs($miss) < abs([lindex [dict get $best $input] 0])} {
        dict set best $input [list $miss [dict get $chosen $input]]
      }
      if {$pass == 3 || abs($miss) <= 8} {
        continue
      }
      set now [lindex [lsearch -inline -exact -index 0 $drivers [dict get $chosen $input]] 1]
      set taken [expr {$exclusive ? [lsearch -all -inline -not -exact [dict values $chosen] [dict get $chosen $input]] : {}}]
      set output [hang_on_tree $input $drivers [expr {$now - $miss}] $weight $reach $taken $label]
      if {$output ne ""} {
        dict set chosen $input $output
      }
    }
  }

  # Where the passes swung between two drivers, the one of the least miss measured is kept: a
  # port register's buffer ended 40 ps before the mean, between drivers that gave -40 and -13 ps
  # (test cts-far-sinks). Tiles keep the last pass's drivers, since no two may share one.
  if {!$exclusive} {
    foreach input $inputs {
      lassign [dict get $best $input] miss output
      if {$output ne [dict get $chosen $input]} {
        $input disconnect
        $input connect [$output getNet]
        dict set chosen $input $output
        puts [format "clock: %s %s back on %s, %.1f ps from its target" $label \
          [[$input getInst] getName] [[$output getNet] getName] $miss]
      }
    }
  }

  estimate_parasitics -placement
  sta::worst_slack -max
  set mean [mean_clock_arrival clk $corner]
  foreach input $inputs {
    set buffer [$input getInst]
    set arrival [buffer_sink_arrival $buffer $corner]
    if {$unbuffer && $arrival > $mean - 5} {
      set output [[$buffer findITerm Y] getNet]
      set net [$input getNet]
      foreach pin [$output getITerms] {
        if {[$pin getInst] ne $buffer} {
          $pin disconnect
          $pin connect $net
        }
      }
      puts [format "clock: %s %s at %.1f ps through its buffer, mean %.1f ps: hung on %s directly" \
        $label [$buffer getName] $arrival $mean [$net getName]]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}

# Hangs the detached tile clock pins and SRAM gates on the tree.
proc hang_clock_pins {} {
  global tile_latency tile_wire_weight sram_clock_lead sram_wire_weight sram_reach
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ola_tile" && [[$inst findITerm clk] getNet] eq "NULL"} {
      lappend tiles [$inst findITerm clk]
    }
  }
  set srams [sram_clock_pins]
  set gates {}
  foreach iterm $srams {
    set input [[sram_clock_gate $iterm] findITerm CLK]
    if {[$input getNet] ne "NULL"} {
      error "clock: [[$input getInst] getName] was not detached before the tree"
    }
    lappend gates $input
  }
  hang_macro_clocks $tiles slow $tile_latency $tile_wire_weight 1e9 1 tile
  hang_macro_clocks $gates fast $sram_clock_lead $sram_wire_weight $sram_reach 0 sram

  estimate_parasitics -placement
  sta::worst_slack -max
  foreach iterm $srams {
    sram_clock_gate $iterm
  }
  foreach iterm [concat $tiles $srams] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    puts [format "clock: %s arrives at %.1f ps slow, %.1f ps fast" $name \
      [expr {1e12 * [dict get $arrivals clk slow]}] [expr {1e12 * [dict get $arrivals clk fast]}]]
  }
  puts [format "clock: mean register arrival %.1f ps slow, %.1f ps fast" \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
}

# Registers that a data port reaches, or that reach a data port, through logic alone. With
# with_scan, the scan chains' first and last registers count too, since sign-off holds every
# register on a port's path to the port skew: in run 13b the first register of a chain,
# u_apodize.sum[14]_reg, came 55.6 ps after the mean at SS, over the 44.45 ps allowed. The chains
# are stitched again after the tree, so their ends are final only in the ECO stage.
proc port_registers {{with_scan 0}} {
  set ports [expr {$with_scan ? {^(rin_|iout_|s_axi_|rst_n$|scan_in|scan_out)} : {^(rin_|iout_|s_axi_|rst_n$)}}]
  set block [ord::get_db_block]
  set registers {}
  foreach direction {input output} {
    set nets {}
    foreach port [$block getBTerms] {
      if {[string tolower [$port getIoType]] eq $direction && [regexp $ports [$port getName]]} {
        lappend nets [$port getNet]
      }
    }
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {($direction eq "input") != [$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          lappend registers [$inst getName]
        } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
          foreach other [$inst getITerms] {
            if {($direction eq "input") ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# A register clocked through a clock gate, directly or through buffers and inverters.
proc register_behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [$driver findITerm A] ne "NULL"} {
      return [behind_clock_gate $driver]
    }
  }
  return 0
}

# Moves port registers far from the mean arrival to a nearby leaf net whose registers arrive
# nearest the mean. A leaf net is one whose sinks are registers alone, and none behind a clock gate.
# A gated port register stays on its gate's branch, since a leaf elsewhere would clock it on every
# edge: in run 15a the ECO moved u_overlap.g_queue[13].word[59]_reg off its gate, and equivalence
# and gate-level simulation failed on that bit.
proc center_port_registers {{with_scan 0}} {
  global port_register_window port_register_reach port_register_load port_register_weight clock_buffer
  global port_register_cluster
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack -max
  set mean [mean_clock_arrival clk slow]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer || [behind_clock_gate $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set times {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr others
        continue
      }
      set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin [[$iterm getInst] getName]/CLK] vertices] 0] rise 1]
      if {[dict exists $arrivals clk slow]} {
        lappend times [expr {1e12 * [dict get $arrivals clk slow]}]
      }
    }
    if {$others} {
      continue
    }
    if {[llength $times]} {
      set box [$inst getBBox]
      lappend leaves [list $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set moved 0
  set added {}
  set far {}
  foreach name [port_registers $with_scan] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[register_behind_clock_gate $inst]} {
      continue
    }
    set pin [sta::find_pin $name/CLK]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk slow]} {
      continue
    }
    set arrival [expr {1e12 * [dict get $arrivals clk slow]}]
    if {abs($arrival - $mean) <= $port_register_window} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net time lx ly
      if {abs($lx - $x) + abs($ly - $y) > $port_register_reach} {
        continue
      }
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $port_register_load} {
        continue
      }
      if {$best eq "" || abs($time - $mean) < abs([lindex $best 1] - $mean)} {
        set best $leaf
      }
    }
    if {$best eq "" || abs([lindex $best 1] - $mean) > abs($arrival - $mean) - 10} {
      puts [format "clock: port register %s at %.1f ps, mean %.1f ps, no nearer leaf" $name $arrival $mean]
      lappend far [$inst findITerm CLK]
      continue
    }
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect [lindex $best 0]
    dict incr added [[lindex $best 0] getName]
    incr moved
    puts [format "clock: port register %s at %.1f ps moves to %s at %.1f ps, mean %.1f ps" \
      $name $arrival [[lindex $best 0] getName] [lindex $best 1] $mean]
  }
  puts "clock: $moved port registers moved"

  # A register with no leaf near enough gets a clock buffer of its own, hung for the mean on any
  # tree net, at 0.3 ps a micron: rst_pin_n_reg beside its pin in the middle of the
  # south edge had only late leaves within 30 um, and sign-off read it 118 ps from the mean at SS
  # (run top-r3). The buffer stays even where it comes late: without it, rst_overlap_n_reg hung
  # directly on a net 76 um away and its estimated clock slew was 132 ps at SS (test cts-far-sinks).
  # Aimed 20 ps before the mean, the raster inputs' hold registers ended 40 ps before it, where the
  # next driver would have put them 8 ps after it (the same test). Aimed at the mean with a buffer
  # each, 23 buffers on the west band's tree nets made its leaves later, and six hold registers
  # that had moved to those leaves ended 48 ps after the mean (the same test): the registers within
  # port_register_cluster of each other share one buffer.
  if {[llength $far]} {
    foreach iterm $far {
      $iterm disconnect
    }
    hang_macro_clocks $far slow 0 $port_register_weight 1e9 0 port 0 $port_register_cluster
  }
}
