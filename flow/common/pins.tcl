# Track offset and pitch in um of the pin layers, as the platform's make_tracks sets them.
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

# Places the named pins in order along one die edge, evenly over [from, to] um measured from the
# south or west end, each on a track of the layer.
proc place_edge_pins {edge layer names from to} {
  global pin_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  lassign [dict get $pin_tracks $layer] offset pitch
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  set last -1
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {round(($from + ($index + 0.5) * $step - $offset) / $pitch)}]
    if {$track <= $last} {
      set track [expr {$last + 1}]
    }
    set last $track
    set position [expr {$offset + $track * $pitch}]
    switch $edge {
      west {set location [list 0 $position]; set size {0.192 0.024}}
      east {set location [list $width $position]; set size {0.192 0.024}}
      south {set location [list $position 0]; set size {0.024 0.192}}
      north {set location [list $position $height]; set size {0.024 0.192}}
    }
    if {$layer in {M6 M7}} {
      set size [lmap side $size {expr {$side == 0.024 ? 0.032 : $side}}]
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Orders pins by a key from 0 (south or west) to 1 (north or east).
proc order_by_key {keyed} {
  lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}
}
