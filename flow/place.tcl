# Placement

set stage_input 3_scan.odb
source flow/load.tcl
set reports $flow_out/reports
set dbu [$block getDbUnitsPerMicron]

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

# place
global_placement -timing_driven -density 0.6 -skip_initial_place
estimate_parasitics -placement

# Give every tie load its own tie cell, because some constant nets reach
# hundreds of pins.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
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

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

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

# Write the database.
write_db $flow_out/3_place.odb
write_def $flow_out/3_place.def
report_stage_time place
