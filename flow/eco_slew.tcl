# Slew ECO on the routed database, with buffers, routing only the nets that
# it changes
#
# The threshold-voltage ECO (eco.tcl) leaves slew misses on long nets whose
# drivers are already SL. Those need buffers, and new cells need new wires.
# The router, run on the whole routed block, routes every net again: on this
# design such a run took over an hour an iteration and then stopped with
# DRT-1231 (a flip-flop pin without an access point). This stage therefore
# routes the changed nets alone, in three steps of their own:
#
#   SLEW_STEP=prep   (this script) repair_design on 5_eco.odb with the routed
#                    wires' parasitics; the new cells are legalized with every
#                    other cell locked; the wires of the nets whose pins
#                    changed are destroyed. Writes 5_slew_unrouted.odb, its
#                    DEF, the list of those nets and the timing before.
#   eco_slew_route.tcl  reads that DEF into a fresh database, makes every
#                    other routed net a special net with its wires as fixed
#                    shapes, routes the changed nets globally and in detail,
#                    and writes 5_slew_scratch.odb.
#   eco_slew_splice.py  copies the changed nets' wires from the scratch
#                    database into 5_slew_unrouted.odb (5_slew_unchecked.odb).
#   SLEW_STEP=check  (this script) extracts the result, compares timing and
#                    slew with the figures before, and gives it the stage's
#                    name, 5_slew.odb, only if no corner got worse.
#
# Every other wire and cell of the routed database stays as it was.

set slew_step [expr {[info exists ::env(SLEW_STEP)] ? $::env(SLEW_STEP) : "prep"}]
set stage_input [expr {$slew_step eq "prep" ? "5_eco.odb" : "5_slew_unchecked.odb"}]
source flow/cts_corners.tcl
source flow/cts_skew.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
read_constraints
source flow/routing_layers.tcl

set touched_file $flow_out/5_slew_nets.txt
set before_file $flow_out/5_slew_before.txt

# Return the net name on each pin of a cell, in pin order.
proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }
}

if {$slew_step eq "prep"} {
  puts "eco: [count_routed_nets] nets have detailed routes"
  # Estimate from global routes first, so that the resizer can estimate
  # each net that it changes; the extracted SPEF then replaces the estimates
  # of every net that it leaves alone.
  estimate_parasitics -global_routing
  read_corner_spef $flow_out/5_route.spef $flow_out/5_route.odb

  # timing and slew before the edit, in functional mode
  report_corners 5_slew_before
  set_case_analysis 0 [get_ports scan_en]
  set before_timing [timing_figures]
  unset_case_analysis [get_ports scan_en]
  set slew_before [slew_violators]
  puts "eco: [llength $slew_before] pins over the slew limit before"
  report_slew_drivers $slew_before
  set out [open $before_file w]
  puts $out [list timing $before_timing slew_pins [llength $slew_before]]
  close $out

  # Record every cell's master, place and pin nets, to find later what the
  # repair changed.
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
  }
  puts "eco: recorded [dict size $before_cells] cells"

  # Repair slew with a 10% margin on the limit, since the repair judges the
  # new nets from global-route estimates and the detailed route may make
  # them longer.
  global_route -start_incremental
  repair_design -slew_margin 10

  # Registers, clock gates and banks keep their masters: a new footprint
  # moves the clock pin, and the clock net would have to be routed again.
  # (Marking them dont_touch instead stops the repair with RSZ-3006 on the
  # banks' read data nets.)
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set inst [db_inst $name]
    set master [lindex [dict get $before_cells [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $master} {
      puts "eco: kept register $name as $master, not [[$inst getMaster] getName]"
      replace_cell $name $master
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set repaired_timing [timing_figures]
  unset_case_analysis [get_ports scan_en]
  dict for {key figures} $repaired_timing {
    puts [format "eco: after the repair, from estimates: %s worst slack %.1f ps" $key [lindex $figures 0]]
  }

  # Legalize with every unchanged cell locked, so that only new and resized
  # cells go to new sites and no other wire has to move. If they find no
  # room, the stage stops.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $before_cells $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      lappend held $inst
    }
  }
  join_fence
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
  puts "eco: legalized with [llength $held] cells held"
  check_placement -verbose

  # Count the cells that the repair added, resized, moved and removed, and
  # collect the nets whose pins changed or moved.
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set touched [dict create]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [pin_nets $inst]
    if {![dict exists $before_cells $name]} {
      dict incr counts added
      lappend changed_cells $name
    } else {
      lassign [dict get $before_cells $name] master location orient old_nets
      if {[[$inst getMaster] getName] ne $master} {
        dict incr counts resized
        puts "eco: resized $name $master -> [[$inst getMaster] getName]"
        lappend changed_cells $name
      } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict incr counts moved
        lappend changed_cells $name
      } else {
        # A cell that stayed: only the nets on pins that changed net.
        foreach net_name $nets old_name $old_nets {
          if {$net_name ne $old_name} {
            dict set touched $net_name 1
            dict set touched $old_name 1
          }
        }
        continue
      }
      foreach net_name $old_nets {
        dict set touched $net_name 1
      }
    }
    foreach net_name $nets {
      dict set touched $net_name 1
    }
  }
  dict for {name state} $before_cells {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
      foreach net_name [lindex $state 3] {
        dict set touched $net_name 1
      }
    }
  }
  puts "eco: cells [join [dict values [dict map {k v} $counts {string cat "$k $v"}]] {, }]"

  # Destroy the wires of the touched signal nets, and list them for the
  # routing step.
  set listed {}
  foreach net_name [lsort [dict keys $touched]] {
    set net [$block findNet $net_name]
    if {$net_name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "the repair changed clock net $net_name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend listed $net_name
  }
  if {[llength $listed] == 0} {
    error "the repair changed no net"
  }
  set out [open $touched_file w]
  puts $out [join $listed "\n"]
  close $out
  set out [open $flow_out/5_slew_cells.txt w]
  puts $out [join $changed_cells "\n"]
  close $out
  puts "eco: [llength $listed] nets to route again, listed in $touched_file"
  global_route -end_incremental -congestion_report_file $reports/5_slew_congestion.rpt

  write_db $flow_out/5_slew_unrouted.odb
  write_def $flow_out/5_slew_unrouted.def
  report_stage_time eco_slew_prep
  exit
}

# SLEW_STEP=check: the spliced database, with the changed nets and the nets
# that the routing step freed
set listed {}
foreach file [list $touched_file $flow_out/5_slew_freed.txt] {
  if {[file exists $file]} {
    set in [open $file]
    lappend listed {*}[split [string trim [read $in]] "\n"]
    close $in
  }
}
set unrouted {}
foreach net_name $listed {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "changed net $net_name is not in $flow_out/$stage_input"
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $net_name
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}
puts "eco: all [llength $listed] changed nets are routed; [count_routed_nets] nets have detailed routes"

# Check the antennas, which the kit cannot repair, as the routing stage does.
set antennas [check_antennas -report_file $reports/5_slew_antennas.txt]
puts "eco: $antennas antenna violations"
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

# parasitics of the result
extract_spef $flow_out/5_slew.spef
read_corner_spef $flow_out/5_slew.spef $flow_out/$stage_input

set in [open $before_file]
set before [read $in]
close $in
set before_timing [dict get $before timing]
set_case_analysis 0 [get_ports scan_en]
set after_timing [timing_figures]
unset_case_analysis [get_ports scan_en]
report_corners 5_slew_after
set slew_after [slew_violators]
puts "eco: slew pins over the limit at ss and ff: [dict get $before slew_pins] before, [llength $slew_after] after"
report_slew_drivers $slew_after

set worse [worse_figures $before_timing $after_timing]
if {[llength $worse]} {
  error "the ECO made [join $worse {, }] worse"
}
if {[llength $slew_after] >= [dict get $before slew_pins]} {
  error "the ECO did not reduce the slew misses"
}
file rename -force $flow_out/$stage_input $flow_out/5_slew.odb
puts "eco: wrote $flow_out/5_slew.odb"
report_stage_time eco_slew_check
