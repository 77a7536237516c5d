# Shared parts of the ECO stages on the routed database (eco.tcl,
# eco_slew.tcl). Sourced after cts_corners.tcl.

# Give M8 and M9 the extraction rules' resistance, because the platform
# leaves them at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X

# Extract the loaded database into a SPEF, and stop if none was written,
# because write_spef only notes an empty extraction. Extraction rewrites the
# router's patches in memory, so a stage writes its database before it.
proc extract_spef {spef} {
  file delete -force $spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    error "extraction wrote no $spef"
  }
}

# Count the nets with detailed routes, and stop if there are none.
proc count_routed_nets {} {
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "$::flow_out/$::stage_input has no detailed routes"
  }
  return $routed
}

# Read a SPEF for each corner, after checking that it is newer than the
# database it was extracted from. With several corners, read_spef without
# -corner would annotate one of them only.
proc read_corner_spef {spef source_db} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $source_db]} {
    error "$spef is missing or older than $source_db, extract it first"
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  puts "eco: read $spef at ss and ff"
}

# Return {worst total} in ps for setup and hold at each corner, in
# functional mode, as report_corners measures them.
proc timing_figures {} {
  set figures [dict create]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      dict set figures "$corner $check" [list \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  return $figures
}

# Compare figures from timing_figures with those from before an edit, and
# return the keys that got worse. A slack that stays at or above zero counts
# as not worse.
proc worse_figures {before_timing after_timing} {
  set worse {}
  dict for {key figures} $before_timing {
    lassign $figures worst_before total_before
    lassign [dict get $after_timing $key] worst_after total_after
    puts [format "eco: %s worst slack %.1f -> %.1f ps, total negative slack %.1f -> %.1f ps" \
            $key $worst_before $worst_after $total_before $total_after]
    if {min($worst_after, 0.0) < min($worst_before, 0.0) - 0.05 || $total_after < $total_before - 0.05} {
      lappend worse $key
    }
  }
  return $worse
}

# The database instance of a cell named as the timer names it. The database
# keeps the brackets of generated names escaped, so findInst would miss them.
proc db_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    return "NULL"
  }
  return [sta::sta_to_db_inst $cell]
}

# Print the drivers of the nets that still have pins over the slew limit.
proc report_slew_drivers {pins} {
  set drivers [dict create]
  foreach pin $pins {
    set driver [driver_of $pin]
    if {$driver ne ""} {
      dict incr drivers "$driver [get_property [get_cells $driver] ref_name]"
    }
  }
  dict for {driver count} $drivers {
    puts "eco: still over the slew limit: $count pins on the net of $driver"
  }
}
