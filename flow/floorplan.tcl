# Floorplan

set stage_input 1_synth.odb
source flow/load.tcl
set dbu [$block getDbUnitsPerMicron]

# Convert between microns and database units.
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Snap a length down to a pitch.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# measure the units
set cell_area 0.0
set macro_area 0.0
set unit_cells [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  dict incr unit_cells $unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
puts [format "%-16s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
  puts [format "%-16s %8d %10.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
puts [format "%-16s %8d %10.1f" total [tcl::mathop::+ {*}[dict values $unit_cells]] $cell_area]
puts [format "macros %.1f um2" $macro_area]

# Size a 3:2 die from 52% utilization of cells and banks, with the core
# 1.08 um inside it (four rows, twenty sites).
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_needed [expr {($cell_area + $macro_area) / 0.52}]
set die_height [expr {(5 * $margin + sqrt(25 * $margin ** 2 - 6 * (4 * $margin ** 2 - $core_needed))) / 3.0}]
set core_height [snap [expr {$die_height - 2 * $margin}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round(1.5 * $die_height * 1000) / 1000.0}]
set core_width [snap [expr {$die_width - 2 * $margin}] $site_width]
puts [format "52%% utilization asks for a core of %.0f um2: die %.3f x %.3f um, core %.3f x %.3f um" \
        $core_needed $die_width $die_height $core_width $core_height]

# Use the outline that the configuration fixes, once it is fixed.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  puts "Using the fixed outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
} else {
  lassign [list 0 0 $die_width $die_height] die_x0 die_y0 die_x1 die_y1
  lassign [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    core_x0 core_y0 core_x1 core_y1
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]
puts [format "Core %.1f um2, utilization %.1f%%" $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# find the banks
set bank_names {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend bank_names [$inst getName]
  }
}
set bank_names [lsort -dictionary $bank_names]
if {[llength $bank_names] != 8} {
  error "expected 8 banks, found [llength $bank_names]"
}
set bank_master [[$block findInst [lindex $bank_names 0]] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Split the free height between the units below the bank row and those
# above it, by their synthesized area.
set south_area 0.0
set north_area 0.0
dict for {unit area} $unit_area {
  if {$unit in {u_cmd u_window u_apb_regs u_cfg_shadow}} {
    set south_area [expr {$south_area + $area}]
  } elseif {$unit in {u_hfilter u_rowfile u_vfilter}} {
    set north_area [expr {$north_area + $area}]
  }
}
set south_share [expr {$south_area / ($south_area + $north_area)}]

# Place the bank row in four mirrored pairs, pins facing a 10 um channel and
# backs abutting. Keep y on a multiple of 2.16 um, where the rows and the M4
# tracks under the bank pins line up.
set channel 10.0
set row_width [expr {8 * $bank_width + 4 * $channel}]
set bank_x [expr {round(($core_x0 + ($core_width - $row_width) / 2) * 1000) / 1000.0}]
set bank_y [expr {round(($core_y0 + $south_share * ($core_height - $bank_height)) / 2.16) * 2.16}]
puts [format "Bank row %.2f um wide at x %.3f, y %.3f (%.0f%% of the free height below it)" \
        $row_width $bank_x $bank_y [expr {100 * $south_share}]]
set x $bank_x
foreach name $bank_names index {0 1 2 3 4 5 6 7} {
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $bank_y] -orientation MY
    set x [expr {$x + $bank_width + $channel}]
  } else {
    place_macro -macro_name $name -location [list $x $bank_y] -orientation R0
    set x [expr {$x + $bank_width}]
  }
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-36s %s at (%.3f, %.3f)" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
set bank_top [expr {$bank_y + $bank_height}]

# Cut the rows 0.5 um from the banks, because the channels are only 10 um
# wide, and place the taps and end caps.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0.5 -halo_width_y 0.5

# Tap every row that tapcell left bare. The channel rows are shorter than
# tapcell serves, yet the kit wants a tap within 30 um along every well.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [$inst getName]
  }
}
set tap [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps_here 0
  if {![dict exists $taps_by_row [$box yMin]]} {
    dict set taps_by_row [$box yMin] {}
  }
  foreach name [dict get $taps_by_row [$box yMin]] {
    set tap_box [[$block findInst $name] getBBox]
    if {[$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
      incr taps_here
    }
  }
  if {$taps_here} {
    continue
  }
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - [$tap getWidth]) / 2 / $site) * $site}]
  set inst [odb::dbInst_create $block $tap "CHANNEL_TAP_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  incr added
}
puts "Added $added taps in rows that tapcell left bare"

# Fence the row file at the east end of the north band, over its full
# height, so that its long west side faces the vertical filter. The second
# pass fenced it at 7% of the core, where global placement packed its cells
# to 81-88% in the densest 10 um windows and the router left 30,437 of its
# 50,785 markers in and around the fence. The fence now takes 11.5% of the
# core, below the specification's 12%, and placement pads its cells so that
# they spread over it. A 4 um strip at the east edge stays free for the
# bus's second stage.
set fence_share 0.115
set east_strip 4.0
set fence_y0 [expr {$core_y0 + ceil(($bank_top + 0.5 - $core_y0) / $row_height - 1e-6) * $row_height}]
set fence_y1 $core_y1
set fence_height [expr {$fence_y1 - $fence_y0}]
set fence_width [snap [expr {$fence_share * $core_area / $fence_height}] $site_width]
set fence_x1 [expr {$core_x0 + [snap [expr {$core_width - $east_strip}] $site_width]}]
set fence_x0 [expr {$fence_x1 - $fence_width}]
set region [odb::dbRegion_create $block rowfile_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um $fence_x0] [um $fence_y0] [um $fence_x1] [um $fence_y1]
set group [odb::dbGroup_create $region rowfile_fence]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_rowfile/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "no cell of u_rowfile found for the fence"
}
puts [format "Row file fence (%.2f %.2f) to (%.2f %.2f): %.0f um2, %.1f%% of the core, %d cells" \
        $fence_x0 $fence_y0 $fence_x1 $fence_y1 [expr {$fence_width * $fence_height}] \
        [expr {100 * $fence_width * $fence_height / $core_area}] $members]

# Spread the bus pins over the full height of the west and east edges, bit i
# at the same height on both, so that every bit runs straight across. The
# second pass put all 528 bits between the bank row and the north edge, and
# global routing overflowed on M2, M4 and M6 there. Bits at the bank row's
# height take M6, because the banks block M1 to M4, and skip the M6 supply
# straps. The others take M4.
set bus_bits 528
set strap_pitch 5.4
set strap_start [expr {$core_y0 + 0.513 - 0.1}]
set strap_end [expr {$core_y0 + 0.513 + 0.672 + 0.1}]
set bus_low [expr {$core_y0 + 2.0}]
set bus_high [expr {$core_y1 - 2.0}]
set slots {}
foreach {layer offset pitch} {M4 0.012 0.048 M6 0.016 0.064} {
  for {set y [expr {$offset + ceil(($bus_low - $offset) / $pitch) * $pitch}]} {$y <= $bus_high} {set y [expr {$y + $pitch}]} {
    set over_banks [expr {$y > $bank_y - 1.0 && $y < $bank_top + 1.0}]
    set phase [expr {fmod($y - $core_y0, $strap_pitch)}]
    set on_strap [expr {$phase >= $strap_start - $core_y0 && $phase <= $strap_end - $core_y0}]
    if {$layer eq "M4" && !$over_banks} {
      lappend slots [list $y M4]
    } elseif {$layer eq "M6" && $over_banks && !$on_strap} {
      lappend slots [list $y M6]
    }
  }
}
set slots [lsort -real -index 0 $slots]
set slot_step [expr {double([llength $slots] - 1) / ($bus_bits - 1)}]
set bus_layers [dict create]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  lassign [lindex $slots [expr {round($bit * $slot_step)}]] y layer
  dict incr bus_layers $layer
  set pin_size [expr {$layer eq "M4" ? {0.24 0.024} : {0.24 0.032}}]
  place_pin -pin_name "bus_in\[$bit\]" -layer $layer -location [list $die_x0 $y] -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name "bus_out\[$bit\]" -layer $layer -location [list $die_x1 $y] -pin_size $pin_size -force_to_die_boundary
}
puts [format "Bus pins from y %.3f to %.3f um, %s" $bus_low $bus_high $bus_layers]

# List the ports that any of the patterns names.
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread the south pins in the order of the units above them, each group
# with a share of the edge that follows its pin count.
set south_groups {
  clk rst_n
  {cmd_valid cmd_ready cmd_data*}
  {fill_valid fill_data*}
  {req_valid req_ready req_data*}
  {scan_en scan_in* scan_out*}
  {apb_*}
  pclk presetn
}
set south_pins [lmap patterns $south_groups {port_names $patterns}]
set south_count [tcl::mathop::+ {*}[lmap names $south_pins {expr {max([llength $names], 8)}}]]
set edge_start [expr {$die_x0 + 2}]
set edge_span [expr {$die_x1 - $die_x0 - 4}]
set x $edge_start
foreach names $south_pins {
  set share [expr {$edge_span * max([llength $names], 8) / $south_count}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $x [expr {$x + $share}]]
  set x [expr {$x + $share}]
}

# Put the prediction pins over the output stage, in the west of the north edge.
set_io_pin_constraint -pin_names [port_names pred_*] \
  -region [format "top:%.3f-%.3f" [expr {$die_x0 + 0.1 * ($die_x1 - $die_x0)}] [expr {$die_x0 + 0.4 * ($die_x1 - $die_x0)}]]

# place the rest
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# Write the database.
write_db $flow_out/2_floorplan.odb
report_stage_time floorplan
