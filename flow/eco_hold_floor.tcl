# Hold floor by threshold-voltage swaps

# A functional ECO on a signed-off database must leave timing no worse than
# the release's. Wires of the ECO pass near start nets, and their coupling
# can take a little hold slack from paths that the ECO did not touch. This
# step moves cells of each hold path under the floor one step slower (SL to
# L, L to R), from the end of the path, as long as setup at SS stays above
# its own floor. Swaps keep every wire, so the parasitics of the routed
# database stay valid.
set stage_input 5_eco.odb
source flow/cts_corners.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
read_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $flow_out/5_route.spef
}

set hold_floor $::env(ECO_HOLD_FLOOR_PS)
set setup_floor $::env(ECO_SETUP_FLOOR_PS)

proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc slower_variant {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base vt]} {
    return ""
  }
  set name $base[expr {$vt eq "SL" ? "L" : "R"}]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

puts [format "hold_floor: before, ff hold %.1f ps, ss hold %.1f ps, ss setup %.1f ps; floors hold %.1f ps, setup %.1f ps" \
        [worst ff min] [worst ss min] [worst ss max] $hold_floor $setup_floor]

# Walk the data part of each path under the floor from its end to the
# launching register, and keep a swap only if setup at SS stays above its
# floor and the path gains at least 0.1 ps. The clock tree is never touched.
set swaps 0
set tried [dict create]
# Path objects do not survive a swap, so each round first takes the
# endpoint, slack and cells of every path under the floor.
foreach round {1 2 3 4 5 6 7 8} {
  set failing {}
  foreach corner {ff ss} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_floor \
                    -group_path_count 50 -endpoint_path_count 1] {
      set cells {}
      foreach pin [lrange [[$path path] pins] 1 end] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $name] < 0} {
          lappend cells $name
        }
        if {[regexp {^(SDF|DFF|ICG|fakeram)} [get_property [get_cells $name] ref_name]]} {
          break
        }
      }
      lappend failing [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] $cells]
    }
  }
  if {![llength $failing]} {
    break
  }
  set progress 0
  foreach entry $failing {
    lassign $entry endpoint before cells
    foreach name $cells {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [db_inst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [slower_variant $old]
      if {$new eq ""} {
        continue
      }
      replace_cell $name $new
      set after [get_property [get_pins $endpoint] slack_min]
      if {[worst ss max] < $setup_floor || $after < $before + 0.1} {
        replace_cell $name $old
        continue
      }
      puts [format "hold_floor: swap %s %s -> %s, %s %.1f -> %.1f ps" $name $old $new $endpoint $before $after]
      incr swaps
      set progress 1
      break
    }
  }
  if {!$progress} {
    break
  }
}

set ff_hold [worst ff min]
set ss_hold [worst ss min]
set ss_setup [worst ss max]
puts [format "hold_floor: after %d swaps, ff hold %.1f ps, ss hold %.1f ps, ss setup %.1f ps" $swaps $ff_hold $ss_hold $ss_setup]
write_db $flow_out/5_eco_hold.odb
if {min($ff_hold, $ss_hold) < $hold_floor || $ss_setup < $setup_floor} {
  puts "hold_floor: a floor is still missed; 5_eco_hold.odb is written for the record, and the step fails"
  exit 1
}
report_stage_time eco_hold_floor
