# Placement

set stage_input 3_scan.odb
source flow/cts_corners.tcl
read_constraints

# Stop on an unconstrained endpoint or any other gap in the constraints.
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked paths"
}

# Check that the banks are inside the core, on the 1 nm grid and apart.
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set banks [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
foreach bank $banks {
  set box [$bank getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$bank getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$bank getName] is off the manufacturing grid"
  }
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$bank getName] is not fixed"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {$other ne $bank && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$bank getName] overlaps [$other getName]"
    }
  }
}
puts "[llength $banks] banks are legal"

# Remove the synthesis buffers and buffer the ports.
remove_buffers
buffer_ports

# Return the flop that a bus port reaches through buffers and inverters.
proc port_flop {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match bus_in* $port] ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set next $inst
      }
    }
    if {$next eq "" || [$next findITerm CLK] ne "NULL"} {
      return $next
    }
    set pin [expr {[string match bus_in* $port] ? "Y" : "A"}]
    set net [[$next findITerm $pin] getNet]
  }
}

# Put each bus register at its pin's height, in a column 1 um inside the
# core, the first stage at the west edge and the second at the east edge, and
# hold them there through global placement. The second pass let the placer
# put them, and three bus_out ports missed their 500 ps output delay by up to
# 30.4 ps from stage registers that lay several um from their pins. Two bits
# that fall in one row go side by side.
set row_height 0.27
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set bus_flops {}
foreach side {west east} port_prefix {bus_in bus_out} {
  set next_x [dict create]
  for {set bit 0} {$bit < 528} {incr bit} {
    set port "$port_prefix\[$bit\]"
    set flop [port_flop $port]
    if {$flop eq ""} {
      error "no register found behind $port"
    }
    set pin_box [[[$block findBTerm $port] getBPins] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set row_y [expr {round(($core_y0 + floor(($pin_y - $core_y0) / $row_height) * $row_height) * $dbu)}]
    set width [[$flop getMaster] getWidth]
    if {![dict exists $next_x $row_y]} {
      dict set next_x $row_y [expr {$side eq "west" ? [$core xMin] + $dbu : [$core xMax] - $dbu - $width}]
    }
    set x [dict get $next_x $row_y]
    dict set next_x $row_y [expr {$side eq "west" ? $x + $width : $x - $width}]
    $flop setOrient [[dict get $rows_by_y $row_y] getOrient]
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    lappend bus_flops $flop
  }
}
puts "Placed [llength $bus_flops] bus registers beside their pins"

# Repair hold on pclk with ideal clocks at both corners on the scan stage's
# rough placement, before the placer spreads the cells. On pclk the 150 ps
# hold uncertainty, not the tree, sets most of the delay, and the first pass
# added over 2,600 hold cells after the tree to an APB corner that the placer
# had already packed to 60%, which took it to 84-93% and left the router 802
# violations there. Placed now, the hold cells count in the spreading. Hold
# on clk depends on the tree (the bank clocks run a stage early, and port
# budgets follow the registers' mean arrival), so clk is taken out of this
# step by a negative hold uncertainty, and the clock tree stage repairs it.
set before_hold [cell_names]
set_clock_uncertainty -hold -1000 [get_clocks clk]
estimate_parasitics -placement
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0
set_dont_use $delay_cells
count_hold_cells $before_hold
read_constraints

# Keep the hold cells through global placement, whose timing-driven repair
# removes buffers and buffers again: without this, 52 of the 2,418 hold cells
# were left after it. They are freed again after legalization.
set hold_cells [lmap cell [get_cells -hierarchical *] {
  expr {[dict exists $before_hold [get_full_name $cell]] ? [continue] : $cell}
}]
set_dont_touch $hold_cells

# Give the database the routing layers of the routing stage, which the
# routability mode reads and the floorplan check holds to M7. The mode's
# congestion estimate keeps 1.0's adjustments (a quarter of every layer and
# half of M2), because it inflates cells where that estimate is congested,
# and the routing stages' adjustments are judged at global route alone.
source flow/routing_layers.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5

# Place for timing and for routability. The routability mode inflates cells
# where the estimated wire density is high. The global router's congestion
# estimate (-routability_use_grt) was tried in its place and stopped the tool
# with a floating-point exception after 972 s, so the default estimate is used.
# The second pass padded every cell by a site here and in legalization, at a
# target density of 0.7, and its global route overflowed, while the first
# pass, at 0.6 without padding, had none. Only the row file's cells are
# padded now, in legalization (pad_cells).
# Place at a target density of 0.5, just above the 48% of the free core that
# the cells outside the fence take at this point. At 0.6, 1.0's global
# route database had its south band at 60 to 81% cells in 10 um windows,
# where most of the detailed router's markers lay, while 3,800 um2 in the
# north-west and south-east corners stayed nearly empty.
global_placement -timing_driven -routability_driven -density 0.5 -skip_initial_place
estimate_parasitics -placement

# Let legalization move the bus registers onto free sites.
foreach flop $bus_flops {
  $flop setPlacementStatus PLACED
}

# Give every tie load its own tie cell, because some constant nets reach
# hundreds of pins.
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
estimate_parasitics -placement

# Repair with margin here, so that the clock tree, the hold repair and the
# global route see the buffers. In 1.0 this repair and the global route's
# worked to the limits, and 15 long nets that the estimates put under them
# went over the slew limit after extraction.
repair_nets place

# Put repair buffers that landed in the row file fence into its group, so
# that legalization leaves them there. Cells of u_rowfile join it wherever
# they lie, because every cell of the row file must lie in the fence; repair
# buffers outside the fence already have top-level names (repair_nets).
set region [$block findRegion rowfile_fence]
set fence [lindex [$region getBoundaries] 0]
set group [lindex [$region getGroups] 0]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lassign [$inst getLocation] x y
  set inside [expr {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]}]
  if {$inside || [string match "u_rowfile/*" [$inst getName]]} {
    $group addInst $inst
    incr joined
  }
}
puts "Added $joined repair cells to the row file fence"

# Spread the row file's cells over their whole fence, just before
# legalization. Global placement packs a fence's cells to the target density
# only, which left them in the fence's west half at 55 to 65% after
# legalization and overflowed global routing over it. A second global
# placement moves only the fence's cells, with every other cell held and
# four sites of padding on each side, so that the cells fill the fence at
# about 30%. Run earlier, before the ties and the repair, the legalizer
# later moved the fence's cells by 10 um on average and packed them along
# the fence's edges at up to 63%, which it does not do straight after this
# step.
set fence_group [lindex [[$block findRegion rowfile_fence] getGroups] 0]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne $fence_group && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_placement -skip_initial_place -density 0.6 -pad_left 4 -pad_right 4
foreach inst $held {
  $inst setPlacementStatus PLACED
}
pad_cells

# Keep the globally placed database, then legalize. The padding of the
# fence's cells can take them past the legalizer's default reach of 500
# sites and 100 rows, 27 um each way (DPL-0017 on a row file cell when the
# fence's cells were still packed), so the reach, in um, covers the fence.
write_db $flow_out/3_place_global.odb
detailed_placement -max_displacement {80 50}
check_placement -verbose
estimate_parasitics -placement
unset_dont_touch $hold_cells
set kept 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr kept
  }
}
puts "$kept HB delay cells after legalization, [llength $hold_cells] cells from the early hold repair"

# Stop on a supply pin that is on no supply net.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report in functional mode, with scan_en held low again.
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
puts "The 20 worst paths are in $reports/3_place_paths.txt"
report_corners 3_place

# Write the database.
write_db $flow_out/3_place.odb
write_def $flow_out/3_place.def
report_stage_time place
