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
# routability mode reads and the floorplan check holds to M7.
source flow/routing_layers.tcl

# Place for timing and for routability. The routability mode inflates cells
# where the estimated wire density is high. The global router's congestion
# estimate (-routability_use_grt) was tried in its place and stopped the tool
# with a floating-point exception after 972 s, so the default estimate is used.
# The placer pads each cell by the site on each side that legalization keeps
# free (pad_cells), and its target density rises from 0.6 to 0.7 with that.
global_placement -timing_driven -routability_driven -density 0.7 -pad_left 1 -pad_right 1 -skip_initial_place
estimate_parasitics -placement

# Give every tie load its own tie cell, because some constant nets reach
# hundreds of pins.
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
estimate_parasitics -placement

# repair
repair_design

# Put repair buffers that landed in the row file fence into its group, so
# that legalization leaves them there. Buffers that repair put on the row
# file's own nets join it too, wherever they landed, because every cell of
# u_rowfile must lie in the fence.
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
pad_cells

# legalize
detailed_placement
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
