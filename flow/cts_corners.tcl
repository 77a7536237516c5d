# Two-corner stage setup

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set reports $flow_out/reports
set stage_start [clock seconds]
set_thread_count $::env(NUM_CORES)
file mkdir $reports

# Read SS for setup and FF for hold. The banks have a typical view only, so
# both corners take it, with the SDC's 10% derate.
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}

# read the database
puts "Reading $flow_out/$stage_input"
read_db $flow_out/$stage_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source flow/parasitics.tcl

# Read the constraints, then free scan_en as the earlier stages do, so that
# the shift paths are repaired too.
proc read_constraints {} {
  read_sdc constraints/rpr_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 500 [get_ports scan_en]
  set_input_delay -clock pclk 500 -add_delay [get_ports scan_en]
}

# Put new cells that landed in the row file fence into its group, so that
# legalization leaves them there, as long as the group's cells fill at most
# 55% of the fence, which their padding (pad_cells) takes to about 95%. Cells of u_rowfile always join. Of the other cells inside
# the fence, those linked to the group through nets of cells inside it join
# first, the deepest first, and then the rest. Linking goes in rounds, because
# the inner levels of a slot clock tree share nets only with other new
# buffers. A cell that does not join is moved out of the fence, which fails
# (DPL-0036) when it lies deeper than the legalizer's displacement limit.
# A cell that the tree builder put beyond the core's edge counts from the
# nearest core site, because some of the slot trees' buffers and loads lay
# above the fence, which runs along the core's north edge.
proc join_fence {} {
  set region [$::block findRegion rowfile_fence]
  set fence [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set fence_area [expr {double([$fence getDX]) * [$fence getDY]}]
  set core [$::block getCoreArea]
  set used 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }

  # collect the new cells inside the fence
  set inside [dict create]
  set joined 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match "u_rowfile/*" [$inst getName]]} {
      $group addInst $inst
      set used [expr {$used + $area}]
      incr joined
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} {
      continue
    }
    set depth [expr {min($x - [$fence xMin], [$fence xMax] - $x, $y - [$fence yMin], [$fence yMax] - $y)}]
    dict set inside $inst [list $depth $area]
  }

  # link them to the group through their nets, in rounds
  set linked [dict create]
  set growing 1
  while {$growing} {
    set growing 0
    dict for {inst figures} $inside {
      if {[dict exists $linked $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[$other_inst getGroup] eq $group || [dict exists $linked $other_inst]} {
            dict set linked $inst 1
            set growing 1
            break
          }
        }
        if {[dict exists $linked $inst]} {
          break
        }
      }
    }
  }

  # join the linked cells, then the rest, each the deepest first
  set ranked {}
  dict for {inst figures} $inside {
    lassign $figures depth area
    lappend ranked [list [expr {[dict exists $linked $inst] ? 0 : 1}] $depth $area $inst]
  }
  set left_out 0
  foreach candidate [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $ranked]] {
    lassign $candidate unlinked depth area inst
    if {$used + $area <= 0.55 * $fence_area} {
      $group addInst $inst
      set used [expr {$used + $area}]
      incr joined
    } else {
      incr left_out
    }
  }
  puts "[dict size $linked] of [dict size $inside] new cells inside the row file fence are linked to it"
  puts [format "Added %d new cells to the row file fence, left %d out, fence %.1f%% full" \
          $joined $left_out [expr {100.0 * $used / $fence_area}]]
  pad_cells
}

# Keep three free sites on each side of every cell in the row file fence
# during legalization, so that no part of the fence holds more than about
# 60% cells. Global placement packs a fence's cells down to its target
# density only, and the second pass's fence, unpadded, reached 81-88% in its
# densest 10 um windows, where most of the router's markers lay. A row file
# cell is 8.6 sites wide on average, so three sites a side leave at most 59%
# of any packed stretch to cells. The cells outside the fence are not padded
# (the second pass padded them by a site and its global route overflowed).
proc pad_cells {} {
  set_placement_padding -global -left 0 -right 0
  set group [lindex [[$::block findRegion rowfile_fence] getGroups] 0]
  foreach inst [$group getInsts] {
    dpl::set_padding_inst $inst 3 3
  }
}

# Repair slew, load and wire length in three passes, so that the buffers of
# each pass can be counted by the reason that added them: the Liberty limits
# alone, then the wire length limit, then the margins below the limits. The
# values are set in flow/parasitics.tcl with their reasons.
proc repair_nets {stage} {
  set passes [list \
    limit {} \
    wire_length [list -max_wire_length $::repair_max_wire_length] \
    margin [list -max_wire_length $::repair_max_wire_length \
              -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin]]
  set all_new [dict create]
  set start [cell_names]
  foreach {reason options} $passes {
    set before [cell_names]
    repair_design {*}$options
    set by_unit [dict create]
    set added 0
    foreach cell [get_cells -hierarchical *] {
      set name [get_full_name $cell]
      if {![dict exists $before $name]} {
        dict set all_new $name $reason
        dict incr by_unit [unit_of $name]
        incr added
      }
    }
    puts "$stage repair, $reason: $added new cells, by unit: [lsort -stride 2 -index 0 $by_unit]"
  }
  set renamed [name_fence_repeaters $start]
  puts "$stage repair: [dict size $all_new] new cells, $renamed row file repeaters outside the fence renamed"
}

# Repair slew with the margins again after hold repair. A delay cell that
# hold repair puts beside its driver can drive the whole wire to the load: a
# trial left an HB4xp67 driving 38.7 um at 330 ps on the estimates.
proc repair_hold_nets {} {
  set before_repair [cell_names]
  repair_design -max_wire_length $::repair_max_wire_length \
    -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
  set added [expr {[llength [get_cells -hierarchical *]] - [dict size $before_repair]}]
  set renamed [name_fence_repeaters $before_repair]
  puts "repair after hold: $added new cells, $renamed row file repeaters outside the fence renamed"
}

# Return the unit of a cell, the first part of its hierarchical name.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

# Give repair buffers of the row file that lie outside its fence a name of
# the top level, so that they stay on the long nets from the row file to the
# vertical filter instead of joining the fence group. A repeater on a net
# that leaves the fence serves the wire between two units, as a repeater at a
# boundary does in a hierarchical flow. With the u_rowfile name, join_fence
# pulled such buffers back into the fence, and the long wire stayed.
proc name_fence_repeaters {before} {
  set fence [lindex [[$::block findRegion rowfile_fence] getBoundaries] 0]
  set renamed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match "u_rowfile/*" $name] || [dict exists $before $name] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      continue
    }
    while {[$::block findInst rowfile_repeater_$::rowfile_repeaters] ne "NULL"} {
      incr ::rowfile_repeaters
    }
    $inst rename rowfile_repeater_$::rowfile_repeaters
    incr renamed
  }
  return $renamed
}
set rowfile_repeaters 0

# Pins over the slew limit at either corner, as report_check_types lists them.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The cell that drives the net of a pin.
proc driver_of {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

# Count the pins over a slew bound at either corner and the nets they lie on.
# The bound is set for the design while the pins are listed, and the kit's
# 320 ps limit is set back after it.
proc count_slew_over {tag bound} {
  set_max_transition $bound [current_design]
  set pins [slew_violators]
  set_max_transition 320 [current_design]
  set drivers [dict create]
  foreach pin $pins {
    dict incr drivers [driver_of $pin]
  }
  puts [format "%s: %d pins over %.0f ps on %d nets" $tag [llength $pins] $bound [dict size $drivers]]
  return [llength $pins]
}

# Print the stage's wall time.
proc report_stage_time {stage} {
  puts [format "%s took %d s" $stage [expr {[clock seconds] - $::stage_start}]]
}

# Report setup at SS and hold at both corners in functional mode, then free
# scan_en again for any later repair.
proc report_corners {stage} {
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" \
              $stage $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 > $::reports/${stage}_setup_ss.txt
  report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 > $::reports/${stage}_hold_ff.txt
  report_checks -path_delay max -scenes ss -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  unset_case_analysis [get_ports scan_en]
}

# Return the names of every cell, to tell the cells that a step adds.
proc cell_names {} {
  set names [dict create]
  foreach cell [get_cells -hierarchical *] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# Count the cells added since cell_names gave the names before, by the clock
# of the registers that they feed, and by master.
proc count_hold_cells {before} {
  set domain_of [dict create]
  foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend domain_of [get_full_name $cell] $clock
    }
  }
  set hold_count [dict create clk 0 pclk 0 both 0 none 0]
  set hold_masters [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[dict exists $before [get_full_name $cell]]} {
      continue
    }
    dict incr hold_masters [get_property $cell ref_name]
    set clocks {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $domain_of $name]} {
        lappend clocks {*}[dict get $domain_of $name]
      }
    }
    set clocks [lsort -unique $clocks]
    dict incr hold_count [expr {[llength $clocks] == 0 ? "none" : [llength $clocks] == 1 ? $clocks : "both"}]
  }
  puts "Hold cells by domain: $hold_count"
  puts "Hold cells by master: $hold_masters"
}
