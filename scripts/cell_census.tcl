read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box {rect} {
  global dbu
  format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]
}
proc quote {text} {
  return "\"[string map {\\ {} \" {}} $text]\""
}

# MASTERS AND MACROS
set counts [dict create]
set masters [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts $name
  if {![dict exists $masters $name]} {
    dict set masters $name "\"type\": [quote [$master getType]], \"macro\": [$master isBlock],\
      \"area\": [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]"
  }
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [lmap side {xMin yMin xMax yMax} {expr {[$halo $side] / $dbu}}]
    }
    lappend macros "\{\"name\": [quote [$inst getName]], \"master\": [quote $name],\
      \"box\": [box [$inst getBBox]], \"halo\": \[[join $margins ,]\]\}"
  }
}

set out [open $::env(CENSUS_JSON) w]
puts $out "\{\"design\": [quote [$block getName]], \"die\": [box [$block getDieArea]],\
  \"core\": [box [$block getCoreArea]],"
set entries {}
dict for {name facts} $masters {
  lappend entries "[quote $name]: \{$facts, \"count\": [dict get $counts $name]\}"
}
puts $out "\"masters\": \{[join $entries ,\n]\},"
puts $out "\"macros\": \[[join $macros ,\n]\],"

# BLOCKAGES
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "\{\"box\": [box [$blockage getBBox]], \"soft\": [$blockage isSoft],\
    \"max_density\": [$blockage getMaxDensity]\}"
}
puts $out "\"blockages\": \[[join $blockages ,]\],"

# CLOCK GATES
# Walks back from a net through the cells that the pattern names to the port or cell that drives
# it. Clocks pass inverters as well as buffers, and a test enable only buffers, since an inverted
# one would hold its gates shut during shift.
proc source_of {net through} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set master [[$driver getMaster] getName]
    if {![regexp $through $master]} {
      return [list cell [$driver getName] $master]
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return [list none ""]
    }
    set net $next
  }
  return [list none ""]
}

set gates {}
set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    set enable [$inst findITerm SE]
    set driver [list none ""]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      set driver [source_of [$enable getNet] {^(BUF|HB)}]
    }
    lappend gates "\{\"name\": [quote [$inst getName]], \"test_enable\": [quote [join [lrange $driver 0 1] :]]\}"
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      set driver [source_of [$clock getNet] {^(BUF|HB|INV|CKINV)}]
      if {[lindex $driver 0] eq "cell" && [regexp {^ICG} [lindex $driver 2]]} {
        incr gated
      }
    }
  }
}
puts $out "\"clock_gates\": \[[join $gates ,\n]\], \"flops\": $flops, \"gated_flops\": $gated,"

# KEEP-OUT
# Instances, pins, wires and vias that reach into the northeast corner up to the given layer.
# Shapes that only touch its edge are left out.
set keepout null
if {[info exists ::env(CENSUS_KEEPOUT)]} {
  lassign $::env(CENSUS_KEEPOUT) size top_layer
  set die [$block getDieArea]
  set side [expr {round($size * $dbu)}]
  set corner [odb::Rect]
  $corner init [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]
  set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
  set found [dict create instances 0 pins 0 special_wires 0 wires 0]
  set examples {}

  proc inside {rect} {
    global corner
    expr {[$rect xMin] < [$corner xMax] && [$rect xMax] > [$corner xMin] &&
          [$rect yMin] < [$corner yMax] && [$rect yMax] > [$corner yMin]}
  }
  proc low {layer} {
    global top_level
    expr {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $top_level}
  }
  proc low_via {via} {
    expr {$via ne "NULL" && ([low [$via getBottomLayer]] || [low [$via getTopLayer]])}
  }
  proc found {kind text} {
    global found examples
    dict incr found $kind
    if {[dict get $found $kind] <= 3} {
      lappend examples [quote $text]
    }
  }

  foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} {
      found instances "instance [$inst getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[low [$shape getTechLayer]] && [inside $shape]} {
          found pins "pin [$bterm getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }

  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set segment [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set low [expr {[low_via [$wire getTechVia]] || [low_via [$wire getBlockVia]]}]
        } else {
          set low [low [$wire getTechLayer]]
        }
        if {$low && [inside $wire]} {
          found special_wires "special wire of [$net getName] at [box $wire]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $segment]} {
        set shape [odb::dbWirePathShape_shape_get $segment]
        if {[$shape isVia]} {
          set low [expr {[low_via [$shape getTechVia]] || [low_via [$shape getVia]]}]
        } else {
          set low [low [$shape getTechLayer]]
        }
        if {$low && [inside [$shape getBox]]} {
          found wires "wire of [$net getName] at [box [$shape getBox]]"
        }
      }
    }
  }
  set counts [join [lmap {kind count} $found {format {"%s": %d} $kind $count}] ", "]
  set keepout "\{\"size\": $size, \"top_layer\": [quote $top_layer], $counts,\
    \"examples\": \[[join $examples ,]\]\}"
}
puts $out "\"keepout\": $keepout\}"
close $out
