# TIMING MODEL
# write_timing_model leaves the SDC's derates out of every arc. The level above derates the delay
# arcs again as cell delays, but not the setup and hold arcs, so these came out up to 13 ps
# optimistic at the tile's inputs. Each check arc gets the difference that the derates make to its
# check in sta here, and scripts/fold_derates.py writes the view with it.
proc write_model {design corner path} {
  global root_dir
  set scratch [file dirname $path]/logs/[file tail $path]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $scratch.raw

  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [$clock sources] {get_full_name $pin}]
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set with [model_checks $inputs]
  unset_timing_derate
  set without [model_checks $inputs]

  set stream [open $scratch.derates w]
  dict for {key value} $with {
    if {![dict exists $without $key]} {
      close $stream
      error "model: $key is checked with derates only"
    }
    puts $stream "[join $key \t]\t[format %.4f [expr {$value - [dict get $without $key]}]]"
  }
  close $stream
  # Each data input keeps the kit's slew limit of 320 ps, which every ASAP7 cell has at every corner
  # (fold_derates.py gives the reason).
  set clock_names [join [lsort -unique $clock_ports] ,]
  exec python3 $root_dir/scripts/fold_derates.py $scratch.raw $scratch.derates $path 320 $clock_names \
    >@ stdout 2>@ stderr
}

# Worst setup and hold of each input and data edge against each capturing clock edge, counted as
# the view's constraint arcs count them (ps).
proc model_checks {inputs} {
  set checks {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 20 \
                       -endpoint_path_count 1] {
          if {![$end is_check] || [$end is_output_delay]} {
            continue
          }
          set path [$end path]
          set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
          set latency [$end target_clk_delay]
          if {$side eq "max"} {
            set value [expr {($delay - $latency + [$end margin]) * 1e12}]
            set type setup
          } else {
            set value [expr {($latency - $delay + [$end margin]) * 1e12}]
            set type hold
          }
          set edge [dict get {^ rising v falling} [[$end target_clk_edge] transition]]
          set clock_port [get_full_name [lindex [[$end target_clk] sources] 0]]
          set key [list $name ${type}_$edge $clock_port $rf]
          if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
            dict set checks $key $value
          }
        }
      }
    }
  }
  return $checks
}
