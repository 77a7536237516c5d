# Functional ECO: new logic cones on the routed database

package require json

# The start is the frozen release's final database, read from its own
# build folder; everything this stage writes goes to the ECO's folder.
set stage_input $::env(ECO_START)
source flow/cts_corners.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
read_constraints
source flow/routing_layers.tcl

set edit [json::json2dict [read [open $::env(ECO_EDIT)]]]
set eco_name $::env(ECO_NAME)
puts "eco: [llength [dict get $edit cells]] cells and [llength [dict get $edit endpoints]] endpoints in $::env(ECO_EDIT)"

# record the start
set start_cells [dict create]
set start_nets [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "eco: start has [dict size $start_cells] cells and [dict size $start_nets] nets"

# Remove the fill, which the finishing stage puts back around the new cells.
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: removed $fill filler cells"

# Find registers by their name without the synthesis suffix, which
# resynthesis may change ($_DFF_P_, $_SDFF_PP0_).
set register_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Za-z0-9_]+$} [$inst getName] -> base]} {
    dict set register_of $base $inst
  }
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  return $inst
}

proc register_instance {base} {
  if {![dict exists $::register_of $base]} {
    error "eco: no register $base in the database"
  }
  return [dict get $::register_of $base]
}

# The net of a pin of a start cell, made if the pin had none.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
    puts "eco: made net [$net getName] on the unused pin [$inst getName]/$pin"
  }
  return $net
}

# Turn a reference of the edit list into a database net. Nets inside the
# cones are made on first use, with the ECO's name and the unit of the
# cells that use them.
set eco_nets [dict create]
set changed_nets [dict create]
proc edit_net {ref unit} {
  if {[dict exists $ref net]} {
    set key [dict get $ref net]
    if {![dict exists $::eco_nets $key]} {
      set name "$unit/${::eco_name}_[string map {eco_net_ net_} $key]"
      dict set ::eco_nets $key [odb::dbNet_create $::block $name]
    }
    set net [dict get $::eco_nets $key]
  } elseif {[dict exists $ref register]} {
    set net [pin_net [register_instance [dict get $ref register]] [dict get $ref pin]]
  } elseif {[dict exists $ref instance]} {
    set net [pin_net [find_instance [dict get $ref instance]] [dict get $ref pin]]
  } elseif {[dict exists $ref port]} {
    set port [dict get $ref port]
    if {[dict get $ref width] > 1} {
      set port "$port\[[expr {[dict get $ref width] - 1 - [dict get $ref bit]}]\]"
    }
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no net on port $port"
    }
    set net [$bterm getNet]
  } else {
    error "eco: unknown reference $ref"
  }
  dict set ::changed_nets [$net getName] 1
  return $net
}

# add the cells of the new cones
set eco_cells {}
set index 0
foreach cell [dict get $edit cells] {
  set source [dict get $cell source]
  set unit [expr {[regexp {^([^/]+)/} $source -> prefix] ? $prefix : "top"}]
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  set name "$unit/${eco_name}_$index"
  incr index
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin ref} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name ([dict get $cell master]) has no pin $pin"
    }
    $iterm connect [edit_net $ref $unit]
  }
  lappend eco_cells $inst
}
puts "eco: added [llength $eco_cells] cells with [dict size $eco_nets] new nets"

# Move each changed endpoint to its new cone, and keep the net that it
# leaves for the sweep.
set left_nets {}
foreach endpoint [dict get $edit endpoints] {
  if {[dict exists $endpoint register]} {
    set inst [register_instance [dict get $endpoint register]]
  } else {
    set inst [find_instance [dict get $endpoint gate]]
  }
  set unit [expr {[regexp {^([^/]+)/} [$inst getName] -> prefix] ? $prefix : "top"}]
  set iterm [$inst findITerm [dict get $endpoint pin]]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [edit_net [dict get $endpoint net] $unit]
  if {$old_net ne "NULL"} {
    lappend left_nets $old_net
  }
}
puts "eco: moved [llength [dict get $edit endpoints]] endpoints to the new cones"

# Sweep the cells that drive nothing now, back through their inputs. Only
# combinational cells go: registers, clock gates, banks and tie cells of
# other nets stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc combinational {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  return [expr {![regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $name]}]
}

set swept {}
set queue $left_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} {
    dict set changed_nets [$net getName] 1
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![combinational $driver]} {
    dict set changed_nets [$net getName] 1
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    dict set changed_nets [$net getName] 1
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  lappend queue {*}$inputs
}
puts "eco: swept [llength $swept] cells left without loads"

# remove the nets left without pins
set removed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    dict unset changed_nets [$net getName]
    incr removed_nets
    odb::dbNet_destroy $net
  }
}
puts "eco: removed $removed_nets nets without pins"

# place the new cells near what they connect to
proc connected_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

foreach round {1 2 3 4} {
  foreach inst $eco_cells {
    set centre [connected_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_cells {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}

# Legalize with every start cell locked, so that only the new cells move.
proc legalize_new {new_cells} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set crowded [catch {detailed_placement} message]
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  if {$crowded} {
    error "eco: legalization with [llength $held] start cells locked failed: $message"
  }
  puts "eco: legalized [llength $new_cells] new cells with [llength $held] start cells locked"
  check_placement -verbose
}
legalize_new $eco_cells
report_stage_time eco_place


# Repair slew, load and hold on the placed ECO logic before any wire is
# drawn, with the margins of the release's global-route repair. Every net
# that keeps its wire is dont_touch, so that only the new logic and the nets
# that are routed again change. Start cells stay free, because the hold
# repair buffers the data pins of start registers; any start cell that the
# repair resizes gets its master back afterwards. Parasitics come from the
# release's extraction for the nets that keep their wires, and from the
# placement estimate for the rest.
proc write_lines {file lines} {
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
}
proc read_eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $::eco_out/eco_start_kept.spef
  }
}
proc worst_hold {} {
  set worst 1e9
  foreach corner {ss ff} {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  return $worst
}
set eco_out $::env(ECO_OUT)
file mkdir $eco_out
write_lines $eco_out/eco_changed_nets.txt [dict keys $changed_nets]
exec python3 flow/spef_drop_nets.py --spef $::env(ECO_START_SPEF) --nets $eco_out/eco_changed_nets.txt \
  --out $eco_out/eco_start_kept.spef >@ stdout 2>@ stderr
set touchable_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict exists $changed_nets $name]} {
    dict set touchable_nets $name 1
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touchable_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
puts "eco: [llength $frozen_nets] nets dont_touch, [dict size $touchable_nets] nets free"

read_eco_parasitics
report_corners eco_${eco_name}_placed
set before_repair [cell_names]
repair_design -max_wire_length $repair_max_wire_length \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair hold in rounds until no hold check of the new logic fails. The
# setup margin is 0 here, because only nets of the new logic can take delay
# cells, and their setup slack is hundreds of picoseconds at SS (pclk paths
# several nanoseconds). The 15 ps hold margin is the release's. Endpoints
# of start nets below that margin cannot be repaired and are only listed.
proc failing_hold_endpoints {} {
  set failing {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
      lappend failing [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] $corner]
    }
  }
  return $failing
}
set before_hold [cell_names]
foreach round {1 2} {
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 15 -setup_margin 0
  set_dont_use $delay_cells
  read_eco_parasitics
  set failing [failing_hold_endpoints]
  puts "eco: hold round $round leaves [llength $failing] failing hold endpoints"
  foreach entry [lrange [lsort -real -index 1 $failing] 0 9] {
    puts [format "eco:   %s %.1f ps at %s" {*}$entry]
  }
  if {![llength $failing]} {
    break
  }
}
count_hold_cells $before_hold
repair_hold_nets
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# give resized start cells their masters back
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    set master [lindex [dict get $start_cells $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      puts "eco: the repair resized start cell $name to [[$inst getMaster] getName]; $master is put back"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
}
puts "eco: $restored start cells put back to their masters"

# legalize the repair cells
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $eco_cells $inst] < 0} {
    lappend repair_cells $inst
  }
}
puts "eco: the repair added [llength $repair_cells] cells"
legalize_new $repair_cells
read_eco_parasitics
report_corners eco_${eco_name}_repaired

# Unroute the nets to route: the new ones and the start nets whose pins
# changed.
set route_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict exists $changed_nets $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend route_nets $name
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set removed_cells {}
foreach {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $entry 0]]} {
    lappend removed_cells $name
  }
}
write_lines $eco_out/eco_route_nets.txt $route_nets
write_lines $eco_out/eco_new_cells.txt $new_cells
write_lines $eco_out/eco_removed_cells.txt $removed_cells
write_lines $eco_out/eco_swept_cells.txt $swept
puts "eco: [llength $new_cells] new cells ([llength $eco_cells] logic, [llength $repair_cells] repair), [llength $removed_cells] start cells removed, [llength $route_nets] nets to route"

write_db $eco_out/5_eco_placed.odb
report_stage_time eco_$eco_name
