# Incremental ECO on a routed database
#
# These procedures use only the loaded database, the timer and the tools, so
# that a stage script can call them after its own setup. A change list has
# one change a line. Blank lines and lines that begin with # are skipped.
#
#   buffer NET MASTER              buffer every load of NET
#   buffer NET LOAD_PIN... MASTER  buffer the named loads of NET only
#   resize INSTANCE MASTER
#
# Names are written as the timer prints them (get_full_name).

# Run a step, then print its wall time and peak resident memory. The kernel's
# peak is reset first (clear_refs 5), so that the figure is the step's own.
proc eco_step {name script} {
  puts "eco_route: $name ..."
  set file [open /proc/self/clear_refs w]
  puts -nonewline $file 5
  close $file
  set start [clock milliseconds]
  set code [catch {uplevel 1 $script} result options]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set file [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+) kB} [read $file] -> peak_kb
  close $file
  puts [format "eco_route: %s took %.1f s, peak %.2f GB" $name $seconds [expr {$peak_kb / 1048576.0}]]
  lappend ::eco_step_figures [list $name $seconds [expr {$peak_kb / 1048576.0}]]
  return -options $options $result
}

# Print every step's figures again, as a table at the end of the log.
proc eco_report_steps {} {
  puts [format "eco_route: %-34s %10s %10s" step "time (s)" "peak (GB)"]
  foreach figures $::eco_step_figures {
    lassign $figures name seconds peak
    puts [format "eco_route: %-34s %10.1f %10.2f" $name $seconds $peak]
  }
}

# read a change list
proc eco_read_changes {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set changes {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    if {$kind eq "buffer" && [llength $words] >= 3} {
      lappend changes [list buffer [lindex $words 1] [lrange $words 2 end-1] [lindex $words end]]
    } elseif {$kind eq "resize" && [llength $words] == 3} {
      lappend changes [list resize [lindex $words 1] [lindex $words 2]]
    } else {
      error "$path line $number: cannot read '$line'"
    }
  }
  if {[llength $changes] == 0} {
    error "$path holds no change"
  }
  puts "eco_route: read [llength $changes] changes from $path"
  return $changes
}

# write a change list in the same format
proc eco_write_changes {changes path} {
  set file [open $path w]
  foreach change $changes {
    if {[lindex $change 0] eq "buffer"} {
      lassign $change kind net loads master
      puts $file [join [concat buffer $net $loads $master]]
    } else {
      puts $file [join $change]
    }
  }
  close $file
}

# Return the worst slew, at one scene, on any load pin of each signal net,
# as a list of {net slew} from the worst, without clock and supply nets.
proc eco_net_slews {scene_name} {
  set scene [list [sta::find_scene $scene_name]]
  set slews {}
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND CLOCK} || [$db_net isDoNotTouch]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 3]
        if {[string is double -strict $slew] && ($worst eq "" || $slew > $worst)} {
          set worst $slew
        }
      }
    }
    if {$worst ne ""} {
      lappend slews [list [get_full_name $net] $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $slews]
}

# Return changes that buffer the given number of nets with the worst slew.
proc eco_worst_slew_changes {count scene_name master} {
  if {![string is integer -strict $count] || $count < 1} {
    error "the number of nets to buffer must be a positive integer, not '$count'"
  }
  set slews [eco_net_slews $scene_name]
  if {[llength $slews] < $count} {
    error "only [llength $slews] signal nets have loads, fewer than $count"
  }
  set changes {}
  foreach entry [lrange $slews 0 [expr {$count - 1}]] {
    lassign $entry net slew
    puts [format "eco_route: %s has %.1f ps at %s, buffered with %s" $net $slew $scene_name $master]
    lappend changes [list buffer $net {} $master]
  }
  return $changes
}

# Check every change against the design before any is made, and stop with
# the whole list of faults.
proc eco_check_changes {changes} {
  set faults {}
  foreach change $changes {
    set kind [lindex $change 0]
    set master_name [lindex $change end]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [llength [get_lib_cells -quiet */$master_name]] == 0} {
      lappend faults "$change: no master or Liberty cell $master_name"
      continue
    }
    if {$kind eq "buffer"} {
      lassign $change kind net_name loads
      set net [get_nets -quiet $net_name]
      if {[llength $net] != 1} {
        lappend faults "$change: no net $net_name"
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] in {POWER GROUND CLOCK} || [$db_net isSpecial] || [$db_net isDoNotTouch]} {
        lappend faults "$change: $net_name is a [string tolower [$db_net getSigType]] net, special or dont_touch"
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction==output"]] == 0 &&
          [llength [get_ports -quiet -of_objects $net -filter "direction==input"]] == 0} {
        lappend faults "$change: $net_name has no driver"
      }
      if {![get_property [lindex [get_lib_cells */$master_name] 0] is_buffer]} {
        lappend faults "$change: $master_name is not a buffer"
      }
      set net_loads [lmap pin [get_pins -quiet -of_objects $net -filter "direction==input"] {get_full_name $pin}]
      foreach load $loads {
        if {$load ni $net_loads} {
          lappend faults "$change: $load is no load pin of $net_name"
        }
      }
      if {[llength $net_loads] == 0} {
        lappend faults "$change: $net_name has no load pin"
      }
    } else {
      lassign $change kind inst_name
      set cell [get_cells -quiet $inst_name]
      if {[llength $cell] != 1} {
        lappend faults "$change: no instance $inst_name"
        continue
      }
      set old_master [[sta::sta_to_db_inst $cell] getMaster]
      set old_terms [lsort [lmap term [$old_master getMTerms] {$term getName}]]
      set new_terms [lsort [lmap term [$master getMTerms] {$term getName}]]
      if {$old_terms ne $new_terms} {
        lappend faults "$change: $master_name has other pins than [$old_master getName]"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "eco_route: fault: $fault"
    }
    error "[llength $faults] of [llength $changes] changes cannot be made"
  }
}

# Make the changes. A buffer goes to the centre of the loads that it drives,
# and legalization later puts it on a free site.
proc eco_make_changes {changes} {
  set made 0
  foreach change $changes {
    if {[lindex $change 0] eq "buffer"} {
      lassign $change kind net_name loads master_name
      set net [get_nets $net_name]
      if {[llength $loads] == 0} {
        set load_pins [get_pins -of_objects $net -filter "direction==input"]
      } else {
        set load_pins [lmap load $loads {get_pins $load}]
      }
      set x 0.0
      set y 0.0
      foreach pin $load_pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {$x / [llength $load_pins] / $dbu}] [expr {$y / [llength $load_pins] / $dbu}]]
      set buffer [insert_buffer -buffer_cell $master_name -load_pins $load_pins \
                    -location $location -buffer_name eco_route_buffer -net_name eco_route_net]
      puts [format "eco_route: change %d: %s on %s, %d loads, at (%.2f, %.2f) um" \
              [incr made] [get_full_name $buffer] $net_name [llength $load_pins] {*}$location]
    } else {
      lassign $change kind inst_name master_name
      set old [get_property [get_cells $inst_name] ref_name]
      replace_cell $inst_name $master_name
      puts "eco_route: change [incr made]: $inst_name $old -> $master_name"
    }
  }
}

# Return each cell's master, location, orientation and pin nets.
proc eco_cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Legalize with every unchanged placed cell locked, so that only new and
# resized cells move and no other wire has to change. The caller's script
# (the row file fence's join_fence on the block) runs first.
proc eco_legalize {before before_legalize} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      lappend held $inst
    }
  }
  if {$before_legalize ne ""} {
    uplevel #0 $before_legalize
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  set crowded [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$crowded} {
    error "legalization with [llength $held] cells held failed: $message"
  }
  puts "eco_route: legalized with [llength $held] cells held"
  check_placement -verbose
}

# Return the names of the nets whose pins changed or moved since the states
# in before, and count the cells added, resized and moved.
proc eco_touched_nets {before} {
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set touched [dict create]
  set after [eco_cell_states]
  dict for {name state} $after {
    lassign $state master location orient nets
    if {![dict exists $before $name]} {
      dict incr counts added
      set old_nets {}
    } else {
      lassign [dict get $before $name] old_master old_location old_orient old_nets
      if {$master ne $old_master} {
        dict incr counts resized
      } elseif {$location ne $old_location || $orient ne $old_orient} {
        dict incr counts moved
      } else {
        foreach net $nets old_net $old_nets {
          if {$net ne $old_net} {
            dict set touched $net 1
            dict set touched $old_net 1
          }
        }
        continue
      }
    }
    foreach net [concat $nets $old_nets] {
      dict set touched $net 1
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      foreach net [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  puts "eco_route: cells [join [lmap {key value} $counts {string cat "$key $value"}] {, }]"
  dict unset touched ""
  return [lsort [dict keys $touched]]
}

# Destroy the wires of the named signal nets, and return the names of those
# that are signal nets.
proc eco_unroute {names} {
  set block [ord::get_db_block]
  set signal_nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco_route: clock net $name is routed again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend signal_nets $name
  }
  return $signal_nets
}

# Return the signal nets with two or more pins and no wire.
proc eco_unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Count the markers in a router report, which the router writes at the end
# of every run, empty when none are left.
proc eco_count_markers {path} {
  if {![file exists $path]} {
    error "the router wrote no report $path"
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Run the detailed route with the router's output kept, and return it.
proc eco_detailed_route {route_args drc_report} {
  foreach old [concat [list $drc_report] [glob -nocomplain $drc_report-*.rpt]] {
    file delete $old
  }
  set failed [catch {tee -variable output [concat detailed_route -output_drc [list $drc_report] $route_args]} message options]
  return [list $failed $message $options $output]
}

# Print the markers after each iteration, from the router's own lines and
# from the report it writes after every iteration from the 1st on.
proc eco_report_iterations {output drc_report} {
  set iteration ""
  foreach line [split $output "\n"] {
    if {[regexp {Start (\d+)(?:st|nd|rd|th) .*iteration} $line -> iteration]} {
      continue
    }
    if {$iteration ne "" && [regexp {Number of violations = (\d+)} $line -> count]} {
      set report $drc_report-$iteration.rpt
      set from_report [expr {[file exists $report] ? ", [eco_count_markers $report] in [file tail $report]" : ""}]
      puts "eco_route: iteration $iteration: $count markers$from_report"
      set iteration ""
    }
  }
}

# The whole procedure on the loaded database: check and make the changes,
# legalize the new and resized cells, destroy the wires of every net whose
# pins changed or moved, route again, and check the result. It returns a list
# of the faults found in the result, empty when it is clean.
#
# The detailed router works on every net of the block, not on the changed
# nets alone, so its 0th iteration covers the whole die however small the
# change. If it stops with DRT-1231 (a pin without an access point), the wires
# of the nets on the named pins are destroyed and the route runs once more,
# because such a net is often one that no change touched.
proc eco_route {changes route_args report_prefix before_legalize} {
  set block [ord::get_db_block]
  eco_check_changes $changes
  set unrouted_before [eco_unrouted_nets]
  puts "eco_route: [llength $unrouted_before] signal nets have no wire before the changes"
  set before [eco_cell_states]

  # The resizer's insert_buffer legalizes the new buffer with the detailed
  # placer, whose grid must exist, or it stops with signal 8 (SIGFPE).
  # check_placement builds the grid.
  eco_step "incremental global route" {
    check_placement -verbose
    global_route -start_incremental
  }

  eco_step "changes" {
    eco_make_changes $changes
  }

  eco_step "legalization" {
    eco_legalize $before $before_legalize
  }

  eco_step "unrouting" {
    set touched [eco_touched_nets $before]
    set changed_nets [eco_unroute $touched]
    puts "eco_route: [llength $changed_nets] nets unrouted: [join [lrange $changed_nets 0 19]][expr {[llength $changed_nets] > 20 ? " ..." : ""}]"
    if {[llength $changed_nets] == 0} {
      error "the changes touched no signal net"
    }
  }

  eco_step "global route of the changed nets" {
    global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
  }

  set drc_report ${report_prefix}_drc.rpt
  set freed {}
  foreach attempt {1 2} {
    lassign [eco_step "detailed route, attempt $attempt" {
      eco_detailed_route $route_args $drc_report
    }] failed message options output
    eco_report_iterations $output $drc_report
    if {!$failed} {
      break
    }
    set pins [dict create]
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+)} $output] {
      dict set pins $pin 1
    }
    if {[dict size $pins] == 0 || $attempt == 2} {
      return -options $options $message
    }
    foreach pin [dict keys $pins] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net NULL
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      } elseif {[$block findBTerm $pin] ne "NULL"} {
        set net [[$block findBTerm $pin] getNet]
      }
      if {$net eq "NULL"} {
        error "DRT-1231 names $pin, which is on no net of the block"
      }
      lappend freed {*}[eco_unroute [list [$net getName]]]
    }
    puts "eco_route: DRT-1231 on [dict size $pins] pins, wires of [llength $freed] nets destroyed, routing again: [join $freed]"
  }

  # check the result
  set faults {}
  set markers [eco_count_markers $drc_report]
  puts "eco_route: router markers at the end: $markers"
  if {$markers} {
    lappend faults "$markers router markers"
  }
  set unrouted [eco_unrouted_nets]
  set lost {}
  foreach name [concat $changed_nets $freed] {
    if {$name in $unrouted} {
      lappend lost $name
    }
  }
  set new_unrouted 0
  foreach name $unrouted {
    if {$name ni $unrouted_before} {
      incr new_unrouted
    }
  }
  puts "eco_route: [llength $unrouted] signal nets without a wire, [llength $lost] of them changed"
  if {[llength $lost]} {
    lappend faults "[llength $lost] changed nets without a wire: [join [lrange $lost 0 9]]"
  }
  if {$new_unrouted} {
    lappend faults "$new_unrouted more signal nets without a wire than before"
  }
  set antennas [check_antennas -report_file ${report_prefix}_antennas.txt]
  puts "eco_route: $antennas antenna violations"
  if {$antennas} {
    lappend faults "$antennas antenna violations"
  }
  return $faults
}
