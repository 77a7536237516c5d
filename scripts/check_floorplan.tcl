# Floorplan and scan check

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir [env_or FLOW_DIR flow]
set flow_out [env_or FLOW_OUT build/flow]
set db_file [env_or DB $flow_out/3_place.odb]
set synth_file [env_or SYNTH_DB $flow_out/1_synth.odb]
set chain_file [env_or CHAINS $flow_out/reports/scan_chains.txt]
set failures 0
set checked 0

# Print one item and count it.
proc item {ok name detail} {
  incr ::checked
  if {$ok} {
    puts [format "PASS  %-34s %s" $name $detail]
  } else {
    puts [format "FAIL  %-34s %s" $name $detail]
    incr ::failures
  }
}

# Return the first capture of a pattern in a flow file, or "" without one.
proc flow_setting {file pattern} {
  if {![file readable $file]} {
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line -- $pattern $text -> value]} {
    return $value
  }
  return ""
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# read the databases
foreach file [list $db_file $synth_file] {
  if {![file readable $file]} {
    puts "FAIL  $file is missing"
    puts "FLOORPLAN FAIL: a database is missing"
    exit 1
  }
}
puts "floorplan: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
             [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]]

# read the flow's settings
set floorplan_tcl $flow_dir/floorplan.tcl
set pdn_tcl $flow_dir/pdn.tcl
set config_mk $flow_dir/config.mk
set target_utilization [flow_setting $config_mk {^\s*export\s+CORE_UTILIZATION\s*\??=\s*([0-9.]+)}]
if {$target_utilization eq ""} {
  set fraction [flow_setting $floorplan_tcl {set core_needed \[expr \{.*/ ([0-9.]+)\}\]}]
  if {$fraction ne ""} {
    set target_utilization [expr {100.0 * $fraction}]
  }
}
set halo_x [flow_setting $floorplan_tcl {-halo_width_x ([0-9.]+)}]
set halo_y [flow_setting $floorplan_tcl {-halo_width_y ([0-9.]+)}]
set channel [flow_setting $floorplan_tcl {^\s*set channel ([0-9.]+)}]
set supply_layers [flow_setting $pdn_tcl {define_pdn_grid -name core .*-pins \{([^\}]*)\}}]
set max_layer [flow_setting $config_mk {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)}]
foreach file [lsort [glob -nocomplain $flow_dir/*.tcl]] {
  if {$max_layer eq ""} {
    set max_layer [flow_setting $file {set_routing_layers .*-signal \S+-(M\d+)}]
  }
}
set orientations {}
if {[file readable $floorplan_tcl]} {
  set channel_file [open $floorplan_tcl]
  set orientations [lsort -unique [lmap {flag value} [regexp -all -inline -- {-orientation (\w+)} [read $channel_file]] {set value}]]
  close $channel_file
}
puts "floorplan: flow settings: utilization '$target_utilization' %, halo '$halo_x' x '$halo_y' um,\
      channel '$channel' um, bank orientations '$orientations', supply pins '$supply_layers',\
      max routing layer '$max_layer'"

# outline
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set core_area [expr {$core_width * $core_height}]
set ratio [expr {$die_width / $die_height}]
item [expr {abs($ratio - 1.5) <= 0.003}] "outline 3:2, long side west-east" \
  [format "die %.3f x %.3f um, ratio %.4f" $die_width $die_height $ratio]

# Hold the fixed outline to the synthesis it was sized from, whose cell and
# bank areas flow/config.mk records, and measure the present synthesized
# netlist against it. The outline stays fixed after the RTL freeze, so a
# netlist with fewer cells may start below the target, but never more than
# a point above it.
set frozen_cells [flow_setting $config_mk {^\s*export\s+OUTLINE_CELL_AREA\s*\??=\s*([0-9.]+)}]
set frozen_banks [flow_setting $config_mk {^\s*export\s+OUTLINE_BANK_AREA\s*\??=\s*([0-9.]+)}]
if {$target_utilization eq "" || $frozen_cells eq "" || $frozen_banks eq ""} {
  item 0 "outline sizing" "the flow states no target or no outline areas"
} else {
  set outline_utilization [expr {100.0 * ($frozen_cells + $frozen_banks) / $core_area}]
  item [expr {abs($outline_utilization - $target_utilization) <= 1.0}] "outline sizing" \
    [format "%.1f%% of a %.0f um2 core from %.0f um2 of cells and %.0f um2 of banks, target %.1f%% within 1 point" \
       $outline_utilization $core_area $frozen_cells $frozen_banks $target_utilization]
}
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_utilization [expr {100.0 * $synth_area / $core_area}]
if {$target_utilization eq ""} {
  item 0 "starting utilization" "the flow states no target"
} else {
  item [expr {$start_utilization <= $target_utilization + 1.0}] "starting utilization" \
    [format "%.1f%% of a %.0f um2 core from %s, at most %.1f%%" \
       $start_utilization $core_area [file tail $synth_file] [expr {$target_utilization + 1.0}]]
}

# Report the placed utilization for the record.
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "info  %-34s %.1f%% of the core, cells, taps and banks" "placed utilization" \
        [expr {100.0 * $placed_area / $core_area}]]

# bank row
item [expr {[llength $banks] == 8}] "eight banks" "[llength $banks] macros"
set rows [lsort -unique [lmap bank $banks {[$bank getBBox] yMin}]]
item [expr {[llength $rows] == 1}] "banks in one row" \
  "bottom edges at [join [lmap y $rows {format %.3f [microns $y]}] {, }] um"

# Return the mean x of a macro's signal pins, less its centre.
proc pin_offset {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  return [expr {$count ? $sum / $count - ([$box xMin] + [$box xMax]) / 2.0 : 0.0}]
}

# mirrored pairs facing their channels
set not_mirrored {}
set not_facing {}
set wrong_channels {}
set details {}
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
  set west [lindex $banks $index]
  set east [lindex $banks [expr {$index + 1}]]
  set pair "[expr {$index / 2}]"
  if {[pin_offset $west] <= 0 || [pin_offset $east] >= 0} {
    lappend not_facing $pair
  }
  if {[$west getOrient] eq [$east getOrient] || [$west getOrient] ni $orientations || [$east getOrient] ni $orientations} {
    lappend not_mirrored $pair
  }
  set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel eq "" || abs($gap - $channel) > 0.001} {
    lappend wrong_channels [format "pair %s %.3f um" $pair $gap]
  }
  lappend details "[$west getOrient]|[$east getOrient]"
}
set open_backs {}
for {set index 1} {$index + 1 < [llength $banks]} {incr index 2} {
  set gap [expr {[[[lindex $banks [expr {$index + 1}]] getBBox] xMin] - [[[lindex $banks $index] getBBox] xMax]}]
  if {$gap != 0} {
    lappend open_backs [format "pairs %d and %d %.3f um apart" [expr {$index / 2}] [expr {$index / 2 + 1}] [microns $gap]]
  }
}
set row_ok [expr {[llength $banks] == 8}]
item [expr {$row_ok && ![llength $not_mirrored]}] "banks mirrored in pairs" \
  "west to east [join $details {, }], flow uses $orientations[expr {[llength $not_mirrored] ? ", pairs $not_mirrored wrong" : ""}]"
item [expr {$row_ok && ![llength $not_facing]}] "bank pins face the channels" \
  [expr {[llength $not_facing] ? "pairs $not_facing face away" : "every pair faces its channel"}]
item [expr {$row_ok && ![llength $wrong_channels]}] "channels as wide as the flow's" \
  "flow channel '$channel' um[expr {[llength $wrong_channels] ? ", [join $wrong_channels {, }]" : ""}]"
item [expr {$row_ok && ![llength $open_backs]}] "pair backs abut" \
  [expr {[llength $open_backs] ? [join $open_backs {, }] : "no gap between neighbouring pairs"}]

# keep-outs around the banks
if {$halo_x eq "" || $halo_y eq ""} {
  item 0 "bank halo" "the flow states no halo"
  set halo_x 0
  set halo_y 0
} else {
  item [expr {$halo_x <= 0.5 && $halo_y <= 0.5}] "bank halo at most 0.5 um" "flow halo $halo_x x $halo_y um"
}
set keep_outs {}
foreach bank $banks {
  set box [$bank getBBox]
  lappend keep_outs [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
                         [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}] \
                         [$bank getName]]
}

# Return 1 when a box overlaps any keep-out.
proc in_keep_out {box} {
  foreach keep_out $::keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[in_keep_out [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
item [expr {![llength $intruders]}] "no cell in a bank halo" \
  "[llength $intruders] cells[expr {[llength $intruders] ? ", [lindex $intruders 0] first" : ""}]"
set bad_rows 0
foreach row [$block getRows] {
  if {[in_keep_out [$row getBBox]]} {
    incr bad_rows
  }
}
item [expr {!$bad_rows}] "rows cut at the bank halo" "$bad_rows rows reach into a halo"

# Return the edge that a pin lies on.
proc pin_edge {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$::die xMin]} {
        return west
      } elseif {[$box xMax] == [$::die xMax]} {
        return east
      } elseif {[$box yMax] == [$::die yMax]} {
        return north
      } elseif {[$box yMin] == [$::die yMin]} {
        return south
      }
      return inside
    }
  }
  return unplaced
}

# pin edges
set wrong_edge {}
set signal_pins 0
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if {[string match bus_in* $name]} {
    set wanted west
  } elseif {[string match bus_out* $name]} {
    set wanted east
  } elseif {[string match pred_* $name]} {
    set wanted north
  } else {
    set wanted south
  }
  set edge [pin_edge $bterm]
  if {$edge ne $wanted} {
    lappend wrong_edge "$name on $edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
item [expr {![llength $wrong_edge]}] "pins on their edges" \
  "$signal_pins signal pins, [llength $wrong_edge] misplaced[expr {[llength $wrong_edge] ? ": [join [lrange $wrong_edge 0 4] {, }]" : ""}]"

# routing layers
set layer_number [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}
if {$max_layer eq "" || ![dict exists $layer_number $max_layer]} {
  item 0 "max routing layer M7" "the flow states none (MAX_ROUTING_LAYER or set_routing_layers)"
  set max_level 7
} else {
  set max_level [dict get $layer_number $max_layer]
  set block_level [$block getMaxRoutingLayer]
  item [expr {$max_layer eq "M7" && ($block_level < 0 || $block_level == $max_level)}] "max routing layer M7" \
    "flow $max_layer, database [expr {$block_level < 0 ? "unset" : $block_level}]"
}
set high_pins [dict filter $pin_layers script {layer count} {expr {[dict get $layer_number $layer] > $max_level}}]
item [expr {![dict size $high_pins]}] "signal pins at or below the max layer" "pins on [dict keys $pin_layers]"
set high_wires 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
      incr high_wires
      break
    }
  }
}
item [expr {!$high_wires}] "no signal wire above the max layer" "$routed routed nets, $high_wires above"
foreach supply {VDD VSS} {
  set pins {}
  set straps {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [[$box getTechLayer] getName]
      }
    }
  }
  set net [$block findNet $supply]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend straps [[$box getTechLayer] getName]
        }
      }
    }
  }
  set pins [lsort -unique $pins]
  set straps [lsort -unique $straps]
  set missing {}
  foreach layer {M8 M9} {
    if {$layer ni $pins || $layer ni $straps || $layer ni $supply_layers} {
      lappend missing $layer
    }
  }
  item [expr {![llength $missing]}] "$supply pins and mesh on M8 and M9" \
    "pins on '$pins', straps on '$straps', flow pins '$supply_layers'"
}

# Return the port that clocks a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [lindex [lmap input [$cell getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0]
    } else {
      return ""
    }
  }
  return ""
}

# Return what drives a pin through buffers and inverters: a port, a flop or
# some other cell.
proc data_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [list flop $cell]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [lindex [lmap input [$cell getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0]
    } else {
      return [list cell $cell]
    }
  }
  return {}
}

# Return the scan inputs and ports that a net reaches through buffers and
# inverters.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $cell]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

# sort the flops by clock
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set clock [$inst findITerm CLK]
    dict set domain $inst [expr {$clock eq "NULL" ? "" : [clock_port $clock]}]
  }
}

# Mark the synchronizers' first stages: flops fed by a raw reset, by a flop
# of the other clock, or named as a first stage.
set first_stage [dict create]
foreach inst $flops {
  set data [$inst findITerm D]
  lassign [expr {$data eq "NULL" ? {} : [data_source $data]}] kind source
  if {($kind eq "port" && $source in {rst_n presetn})
      || ($kind eq "flop" && [dict get $domain $source] ne [dict get $domain $inst])
      || [string match *sync*/stage1* [$inst getName]]} {
    dict set first_stage $inst 1
  }
}
puts "floorplan: [llength $flops] flops, [dict size $first_stage] first stages of synchronizers and crossings"

# trace the chains
set listed [dict create]
if {[file readable $chain_file]} {
  set channel_file [open $chain_file]
  foreach line [split [read $channel_file] \n] {
    if {[regexp {^(\d+) } $line -> index]} {
      dict incr listed $index
    }
  }
  close $channel_file
}
set on_chain [dict create]
set connected 0
set clk_mixed {}
set pclk_mixed {}
set sync_ends {}
set length_misses {}
for {set index 0} {$index < 16} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output_name "scan_out\[$index\]"
  set chain {}
  set problem ""
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    set problem "scan_in\[$index\] is missing or unconnected"
  } else {
    set net [$input getNet]
    while {$problem eq ""} {
      set loads [scan_loads $net]
      set next [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
      set ports [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
      set scan_ports [lsearch -all -inline $ports scan_out*]
      if {$scan_ports eq [list $output_name] && ![llength $next]} {
        break
      } elseif {[llength $scan_ports]} {
        set problem "reaches [join $scan_ports {, }] after [llength $chain] flops"
      } elseif {[llength $next] != 1} {
        set problem "[llength $next] scan inputs after [llength $chain] flops"
      } elseif {[dict exists $on_chain [lindex $next 0]]} {
        set problem "meets [[lindex $next 0] getName] twice"
      } else {
        set flop [lindex $next 0]
        dict set on_chain $flop $index
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set problem "[$flop getName] drives nothing"
        }
      }
    }
  }
  set clocks [lsort -unique [lmap flop $chain {dict get $domain $flop}]]
  set wanted [expr {$index == 15 ? "pclk" : "clk"}]
  if {$problem eq "" && [llength $chain]} {
    incr connected
    if {[dict exists $first_stage [lindex $chain end]]} {
      lappend sync_ends "$index ends on [[lindex $chain end] getName]"
    }
  }
  if {$clocks ne $wanted} {
    if {$index == 15} {
      lappend pclk_mixed "chain $index on '[join $clocks /]'"
    } else {
      lappend clk_mixed "chain $index on '[join $clocks /]'"
    }
  }
  set flow_length [expr {[dict exists $listed $index] ? [dict get $listed $index] : 0}]
  if {$flow_length != [llength $chain]} {
    lappend length_misses "$index: [llength $chain] against $flow_length"
  }
  puts [format "info  chain %-2d %-5s %5d flops, flow lists %5d%s" $index [join $clocks /] [llength $chain] \
          $flow_length [expr {$problem eq "" ? "" : ", $problem"}]]
}
item [expr {$connected == 16}] "16 chains from scan_in to scan_out" "$connected connected"
item [expr {![llength $clk_mixed]}] "chains 0 to 14 only clk flops" [join $clk_mixed {, }]
item [expr {![llength $pclk_mixed]}] "chain 15 only pclk flops" [join $pclk_mixed {, }]
item [expr {![llength $sync_ends]}] "no chain ends on a first stage" \
  [expr {[llength $sync_ends] ? [join $sync_ends {; }] : "[dict size $first_stage] first stages, none at a chain end"}]
item [expr {[dict size $listed] == 16 && ![llength $length_misses]}] "chain lengths as the flow lists" \
  "[file tail $chain_file]: [expr {[llength $length_misses] ? [join $length_misses {; }] : "all match"}]"
set unscanned [lmap inst $flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
item [expr {![llength $unscanned]}] "every flop on a chain" \
  "[llength $unscanned] of [llength $flops] left out[expr {[llength $unscanned] ? ", [lindex $unscanned 0] first" : ""}]"

# Collect the nets that scan_en drives through buffers.
set enable_nets [dict create]
set scan_enable [$block findBTerm scan_en]
set pending [expr {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" ? {} : [list [$scan_enable getNet]]}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $enable_nets $net]} {
    continue
  }
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# scan enables
set loose {}
set enables 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  incr enables
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets $net]} {
    lappend loose [$inst getName]
  }
}
item [expr {$enables && ![llength $loose]}] "scan_en on every flop and gate SE" \
  "$enables SE pins, [llength $loose] elsewhere[expr {[llength $loose] ? ", [lindex $loose 0] first" : ""}]"

if {$failures} {
  puts "FLOORPLAN FAIL: $failures of $checked items"
  exit 1
}
puts "FLOORPLAN PASS: $checked items"
