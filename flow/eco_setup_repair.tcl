# Setup repair of the ECO's new logic on the routed database

# The new cones of an ECO are placed at the centre of their connections, so
# a cone whose inputs lie far apart can have long wires between its cells,
# which threshold-voltage swaps alone cannot speed up. This stage puts a
# buffer at the driver of each long net of the new logic on an SS setup
# path under the margin, legalizes the buffers with every other cell locked,
# and unroutes the nets that changed for the held-wire route. The resizer's
# repair_timing is not used, because on this database it stops with a
# segmentation fault in the global router's callback as soon as it resizes
# a cell (runs/eco_strip_fill_wait.rst).
set stage_input 5_eco.odb
source flow/cts_corners.tcl
source flow/eco_common.tcl
source flow/eco_setup_swaps.tcl
set ::clock_tree_built 1
read_constraints

set repair $::env(ECO_REPAIR_WORK)
file mkdir $repair
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set min_length $::env(ECO_BUFFER_LENGTH_UM)
set buffer_cell $::env(ECO_BUFFER_CELL)
set buffer_prefix $::env(ECO_NAME)_setup

proc read_lines {file} {
  return [split [string trim [read [open $file]]] "\n"]
}
proc write_lines {file lines} {
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

# half-perimeter of a net's pins, in um
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

read_corner_spef $flow_out/5_route.spef $flow_out/5_route.odb
report_corners 5_eco_setup_repair_before

set new_cells [dict create]
foreach name [read_lines $::env(ECO_NEW_CELLS)] {
  dict set new_cells $name 1
}
set free_nets [dict create]
foreach name [read_lines $::env(ECO_ROUTE_NETS)] {
  dict set free_nets [string map {\\ {}} $name] 1
}
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set net_pins [dict create]
foreach name [dict keys $free_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set net_pins $name [net_pins $net]
  }
}

# Pick the long nets of the new logic on the paths under the margin, each
# driven by a new cell of a drive of x1 or less.
set long_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes ss -slack_max $setup_margin \
                    -group_path_count 50 -endpoint_path_count 5] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
      continue
    }
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![dict exists $new_cells $cell_name] || ![regexp {(x1|xp[0-9]+)_ASAP7_75t_} $master]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![dict exists $free_nets [string map {\\ {}} [$net getName]]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set length [net_length $net]
    if {$length >= $min_length} {
      dict set long_nets [$net getName] [list $cell_name $length [get_property $path_end slack]]
    }
  }
}
puts "setup_repair: [dict size $long_nets] long nets of the new logic on paths under $setup_margin ps"

# buffer each at its driver
set added {}
set resized {}
foreach name [dict keys $long_nets] {
  lassign [dict get $long_nets $name] driver length slack
  set location [[db_inst $driver] getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  set before [cell_names]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -location [list $x $y] \
    -buffer_name ${buffer_prefix}_buffer -net_name ${buffer_prefix}_net
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] && ![dict exists $before [$inst getName]]} {
      lappend added $inst
      puts [format "setup_repair: %s buffers %s (%.1f um, driven by %s, path slack %.1f ps)" \
              [$inst getName] $name $length $driver $slack]
    }
  }
}
puts "setup_repair: [llength $added] buffers added"

# Legalize the added and resized cells with every other cell locked.
set held {}
set free [concat $added $resized]
foreach inst [$block getInsts] {
  if {[lsearch -exact $free $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "setup_repair: the repair left [$inst getName] unplaced"
  }
}
set crowded [catch {detailed_placement} message]
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
if {$crowded} {
  error "setup_repair: legalization with [llength $held] cells locked failed: $message"
}
check_placement -verbose

# Unroute each net whose pins changed, and each net of a cell that moved or
# has a new outline.
set moved_cells [dict create]
foreach inst $free {
  dict set moved_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [$inst getLocation] ne [dict get $locations $name]} {
    if {![dict exists $new_cells $name]} {
      error "setup_repair: start cell $name moved"
    }
    dict set moved_cells $name 1
  }
}
set route_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set key [string map {\\ {}} $name]
  set pins [net_pins $net]
  set touches_moved 0
  foreach iterm [$net getITerms] {
    if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
      set touches_moved 1
    }
  }
  set changed [expr {[dict exists $net_pins $key] && $pins ne [dict get $net_pins $key]}]
  if {$changed || $touches_moved || [$net getWire] eq "NULL"} {
    if {[llength $pins] < 2} {
      continue
    }
    dict set route_nets $name 1
  }
}
set route_cells [dict create]
foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    dict set route_cells [[$iterm getInst] getName] 1
  }
}
if {![dict size $route_nets]} {
  error "setup_repair: the repair changed no net"
}
write_lines $repair/nets.txt [dict keys $route_nets]
write_lines $repair/cells.txt [dict keys $route_cells]
write_lines $repair/added.txt [lmap inst $added {$inst getName}]
puts "setup_repair: [dict size $route_nets] nets unrouted, on [dict size $route_cells] cells"

# Timing after the edit, then threshold-voltage swaps on the paths still
# under the floor, most of them start paths through the nets that the ECO
# loads. The nets that the buffers split keep their old extraction here, so
# the figures are a guide only, and the hold-floor stage checks the floors
# on the rerouted database.
estimate_parasitics -placement
read_corner_spef $flow_out/5_route.spef $flow_out/5_route.odb
report_corners 5_eco_setup_repair_buffered
setup_floor_swaps [expr {$::env(ECO_SETUP_FLOOR_PS) + 5.0}] $::env(ECO_HOLD_FLOOR_PS)
report_corners 5_eco_setup_repair_after
check_placement -verbose
write_db $repair/in.odb
puts "setup_repair: wrote $repair/in.odb"
report_stage_time eco_setup_repair
