# Timing ECO on the routed database, by threshold-voltage swaps only
#
# The kit's L, R and SL variants of a cell have the same outline, pins and
# metal, and differ only in their threshold-voltage layers. Swapping a cell to
# another variant therefore leaves every routed wire as it is, and the stage
# needs no second detailed route. An ECO that inserts buffers does: on this
# design its detailed route went over the whole die again, and one such route
# stopped after 2.5 hours with DRT-1231 (a flip-flop pin without an access
# point in the 2nd iteration).
#
# The stage repairs, in this order and at the corners of the flow:
#   1. slew: the driver of each net over the slew limit goes to SL;
#   2. setup at SS: each cell on a failing path goes to SL;
#   3. hold at FF: cells on a failing path go one step slower (SL to L, L to
#      R), from the end of the path, while the setup slack stays positive.
# It fails if timing at any corner ends worse than before, and reports what is
# still open.

set stage_input 5_route.odb
source flow/cts_corners.tcl
source flow/cts_skew.tcl

source flow/eco_common.tcl

# Extract the routed database in a session of its own (ECO_STEP=extract).
set route_spef $flow_out/5_route.spef
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_spef $route_spef
  puts "eco: extracted $flow_out/$stage_input into $route_spef"
  report_stage_time eco_extract
  exit
}

# ECO_DRY=1 runs the repair and reports it, and writes no database.
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)}]

# constraints
set ::clock_tree_built 1
read_constraints

puts "eco: [count_routed_nets] nets have detailed routes"
read_corner_spef $route_spef $flow_out/$stage_input

# Timing before the edit, in functional mode as the sign-off judges it.
report_corners 5_eco_before
set_case_analysis 0 [get_ports scan_en]
set before_timing [timing_figures]

# The variant of a master at another threshold voltage, or "" if the kit
# has none or the master is not a kit cell.
proc vt_variant {master_name vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> base old]} {
    return ""
  }
  set name $base$vt
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}
proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}


set swaps [dict create]
proc swap_vt {inst_name vt reason} {
  set inst [db_inst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set old [[$inst getMaster] getName]
  set new [vt_variant $old $vt]
  if {$new eq "" || $new eq $old} {
    return 0
  }
  replace_cell $inst_name $new
  dict set ::swaps $inst_name [list $old $new $reason]
  return 1
}



# True if a cell drives a net of the clock network, which the ECO leaves
# alone so that the trees keep their skew.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# The cells on the data path of a path end, from its start to its end,
# without the clock network.
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] == 0} {
      continue
    }
    set name [get_full_name $cell]
    set inst [db_inst $name]
    if {$inst eq "NULL" || [drives_clock $inst] || [lsearch -exact $cells $name] >= 0} {
      continue
    }
    lappend cells $name
  }
  return $cells
}

# The worst setup slack, in ps, at the output pins of a cell.
proc cell_setup_slack {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    # the property is in the user's unit, ps
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# 1. slew
set slew_before [slew_violators]
puts "eco: [llength $slew_before] pins over the slew limit"
foreach pin $slew_before {
  set driver [driver_of $pin]
  if {$driver ne ""} {
    swap_vt $driver SL slew
  }
}
set slew_after [slew_violators]
puts "eco: [llength $slew_after] pins over the slew limit after [dict size $swaps] drivers went to SL"
report_slew_drivers $slew_after

# 2. setup at SS, with a margin of 3 ps
set margin 3.0
for {set pass 0} {$pass < 4} {incr pass} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 50 \
              -endpoint_path_count 1 -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach path_end $ends {
    foreach cell [path_cells $path_end] {
      incr changed [swap_vt $cell SL setup]
    }
  }
  puts "eco: setup pass $pass, [llength $ends] paths under $margin ps, $changed cells to SL"
  if {$changed == 0} {
    break
  }
}

# 3. hold at FF, one step slower at a time from the end of the path. The
# scan enable is left free here, so that the shift paths into the scan
# inputs are repaired as well.
unset_case_analysis [get_ports scan_en]
set min_setup 1.0
set hold_margin 1.0
for {set pass 0} {$pass < 20} {incr pass} {
  set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 20 \
              -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach path_end $ends {
    set cells [lreverse [path_cells $path_end]]
    foreach cell $cells {
      set inst [db_inst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set old [[$inst getMaster] getName]
      set vt [vt_of $old]
      # the kit's variants from fast to slow are SL, L and R
      set slower [expr {$vt eq "SL" ? "L" : ($vt eq "L" ? "R" : "")}]
      if {$slower eq "" || [vt_variant $old $slower] eq ""} {
        continue
      }
      swap_vt $cell $slower hold
      # keep the swap only if setup at SS through the cell keeps its margin
      set setup [cell_setup_slack $cell]
      if {$setup ne "" && $setup < $min_setup} {
        replace_cell $cell $old
        dict unset swaps $cell
        continue
      }
      incr changed
      break
    }
  }
  puts "eco: hold pass $pass, [llength $ends] paths under $hold_margin ps, $changed cells one step slower"
  if {$changed == 0} {
    break
  }
}

set scene [sta::find_scene ff]
puts [format "eco: hold at ff in both modes: worst slack %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
set_case_analysis 0 [get_ports scan_en]

# timing after the edit
set after_timing [timing_figures]
unset_case_analysis [get_ports scan_en]
report_corners 5_eco_after
set by_reason [dict create slew 0 setup 0 hold 0]
dict for {name swap} $swaps {
  lassign $swap old new reason
  dict incr by_reason $reason
  puts "eco: swap $name $old -> $new ($reason)"
}
puts "eco: [dict size $swaps] cells swapped: [dict get $by_reason slew] for slew, [dict get $by_reason setup] for setup, [dict get $by_reason hold] for hold"

# Compare each corner with the figures before the edit. A slack that stays
# at or above zero counts as not worse.
set worse [worse_figures $before_timing $after_timing]
if {[llength $worse]} {
  error "the ECO made [join $worse {, }] worse"
}
set open {}
dict for {key figures} $after_timing {
  if {[lindex $figures 0] < 0} {
    lappend open "$key [format %.1f [lindex $figures 0]] ps"
  }
}
if {[llength $slew_after]} {
  lappend open "[llength $slew_after] slew pins"
}
puts "eco: still open: [expr {[llength $open] ? [join $open {, }] : {nothing}}]"

# Every wire stands, so the routed database keeps its routes; check that
# no swap changed a pin.
check_placement -verbose
if {$dry} {
  puts "eco: dry run, no database written"
} else {
  write_db $flow_out/5_eco.odb
  puts "eco: wrote $flow_out/5_eco.odb"
}
report_stage_time eco
