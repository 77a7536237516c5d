# Setup floor by threshold-voltage swaps

# A functional ECO that adds loads to a start net slows every path through
# that net, and the timing ECO's setup pass only repairs paths within a few
# picoseconds of zero. setup_floor_swaps takes each SS setup path under the
# floor and swaps one of its cells one step faster (R to L, L to SL), trying
# the cells with the largest delay first. A swap is kept only if the path
# gains at least 0.1 ps and hold at FF and SS stays above its floor. Swaps
# keep every wire. Sourced after cts_corners.tcl and eco_common.tcl.
proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc worst_hold {} {
  return [expr {min([worst ff min], [worst ss min])}]
}

proc faster_variant {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base vt]} {
    return ""
  }
  set name $base[expr {$vt eq "R" ? "L" : "SL"}]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# True if a cell drives a net of the clock network, which stays as built.
proc drives_clock {name} {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The data cells of a path with the delay of each, largest first. A cell's
# delay runs from the arrival at its input pin to the arrival at its output.
proc path_cells_by_delay {path_end} {
  set delays [dict create]
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && $previous ne "" && [get_property $pin direction] eq "output"} {
      set name [get_full_name $cell]
      if {![dict exists $delays $name]} {
        dict set delays $name [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set names {}
  foreach {name delay} [lsort -real -decreasing -stride 2 -index 1 $delays] {
    if {![drives_clock $name]} {
      lappend names $name
    }
  }
  return $names
}

proc setup_floor_swaps {setup_floor hold_floor} {
  set hold_before [worst_hold]
  puts [format "setup_floor: before, ss setup %.1f ps, hold %.1f ps; floors setup %.1f ps, hold %.1f ps" \
          [worst ss max] $hold_before $setup_floor $hold_floor]
  # Path objects do not survive a swap, so each round first takes the
  # endpoint, slack and cells of every path under the floor.
  set swaps {}
  set tried [dict create]
  foreach round {1 2 3 4 5 6 7 8 9 10} {
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -scenes ss -slack_max $setup_floor \
                        -group_path_count 50 -endpoint_path_count 1] {
      lappend failing [list [get_full_name [get_property $path_end endpoint]] \
                         [get_property $path_end slack] [path_cells_by_delay $path_end]]
    }
    if {![llength $failing]} {
      break
    }
    puts "setup_floor: round $round, [llength $failing] endpoints under the floor"
    set progress 0
    foreach entry $failing {
      lassign $entry endpoint before cells
      set before [get_property [get_pins $endpoint] slack_max]
      if {$before >= $setup_floor} {
        continue
      }
      foreach name $cells {
        set inst [db_inst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set old [[$inst getMaster] getName]
        set new [faster_variant $old]
        if {$new eq "" || [dict exists $tried "$name $new"]} {
          continue
        }
        dict set tried "$name $new" 1
        replace_cell $name $new
        set after [get_property [get_pins $endpoint] slack_max]
        if {$after < $before + 0.1 || [worst_hold] < min($hold_floor, $hold_before)} {
          replace_cell $name $old
          continue
        }
        puts [format "setup_floor: swap %s %s -> %s, %s %.1f -> %.1f ps" $name $old $new $endpoint $before $after]
        lappend swaps $name
        set progress 1
        break
      }
    }
    if {!$progress} {
      break
    }
  }
  puts [format "setup_floor: after %d swaps, ss setup %.1f ps, hold %.1f ps" [llength $swaps] [worst ss max] [worst_hold]]
  return [llength $swaps]
}
