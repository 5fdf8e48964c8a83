# SCAN FLIP-FLOPS
# OpenROAD can't swap to a master with more pins, so each DFFHQN is rebuilt as the SDFH of the
# same drive under the same name. SDFH has only QN and inverts like DFFHQN, so the function is
# kept with SE low.
proc replace_with_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      if {[string match DFF* $master] || [string match *DFF*x* $master]} {
        error "no scan twin for $master ([$inst getName])"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets $pin $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# The clock port that reaches a register, through buffers, inverters and clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] $iterm
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [[dict get $inputs CLK] getNet]
    } elseif {[dict size $inputs] == 1} {
      set net [[lindex $inputs 1] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops {{clock ""}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$clock eq "" || [clock_source $inst] eq $clock} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHAIN ORDER
# The flip-flops are cut by y into bands of equal count, one band a chain from south to north.
# Each chain runs east through the upper half of its band and back west through the lower half,
# so it starts and ends at the west edge.
proc order_chains_by_band {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[inst_center $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $placed $first $last]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $upper $lower] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# STITCHING
# A chain runs from scan_in to scan_out through flip-flops and the chains of hardened blocks,
# each given as {inst scan_in_pin scan_out_pin}. The scan_out port leaves its tie-off for the last
# output, and eliminate_dead_logic removes the tie cells afterwards.
proc stitch_chain {scan_in scan_out elements} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $scan_in]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $in_term connect $net
  }
  foreach element $elements {
    if {[llength $element] == 3} {
      lassign $element inst in_pin out_pin
    } else {
      lassign [list $element SI QN] inst in_pin out_pin
    }
    set input [$inst findITerm $in_pin]
    $input disconnect
    $input connect $net
    set output [$inst findITerm $out_pin]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_$out_pin"]
      $output connect $net
    }
  }
  set out_term [$block findBTerm $scan_out]
  $out_term disconnect
  $out_term connect $net
}

proc write_chains {file chains names} {
  set channel [open $file w]
  foreach chain $chains {scan_in scan_out} $names {
    puts $channel "chain $scan_in $scan_out [llength $chain]"
    foreach element $chain {
      puts $channel "  [[lindex $element 0] getName] [lrange $element 1 end]"
    }
  }
  close $channel
}

# CHAIN ORDER BY CLOCK LEAF
# Chains are stitched at global placement, before the tree, so consecutive flip-flops can sit on
# different leaf nets, and each such hop needs hold repair for the skew between the leaves. Once the
# tree is built, each chain's flip-flops are grouped by the net at their clock pin, in the order in
# which the chain first reaches each leaf, and stitched again. A chain keeps its flip-flops, its
# hardened blocks' segments, its ends and its ports.
proc restitch_chains_by_leaf {file} {
  set block [ord::get_db_block]
  set chains {}
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\S+) (\S+) \d+} $line -> scan_in scan_out]} {
      lappend names $scan_in $scan_out
      lappend chains {}
    } elseif {[regexp {^  (\S+)\s*(.*)$} $line -> name pins]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "restitch: $name of $file is not in the design"
      }
      set element [concat [list $inst] $pins]
      lset chains end [concat [lindex $chains end] [list $element]]
    }
  }
  close $channel

  set hops_before 0
  set hops_after 0
  set ordered {}
  foreach chain $chains {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set leaves {}
    set segments {}
    set previous ""
    foreach element [lrange $chain 1 end-1] {
      if {[llength $element] == 3} {
        lappend segments $element
        continue
      }
      set leaf [[[lindex $element 0] findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
      dict lappend leaves $leaf $element
    }
    set order [list $first]
    dict for {leaf elements} $leaves {
      lappend order {*}$elements
    }
    lappend order {*}$segments $last
    incr hops_after [expr {[dict size $leaves] - 1}]
    lappend ordered $order

    # The first element keeps its scan input and the last its scan output, with the port buffers
    # that repair put on them.
    for {set index 1} {$index < [llength $order]} {incr index} {
      set from [lindex $order [expr {$index - 1}]]
      set to [lindex $order $index]
      set out_pin [expr {[llength $from] == 3 ? [lindex $from 2] : "QN"}]
      set in_pin [expr {[llength $to] == 3 ? [lindex $to 1] : "SI"}]
      set net [[[lindex $from 0] findITerm $out_pin] getNet]
      set input [[lindex $to 0] findITerm $in_pin]
      if {$net eq "NULL"} {
        error "restitch: [[lindex $from 0] getName]/$out_pin drives no net"
      }
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
    }
  }

  write_chains $file $ordered $names
  puts "restitch: [llength $ordered] chains, leaf changes between neighbours $hops_before before, $hops_after after"
}
