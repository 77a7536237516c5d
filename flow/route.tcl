# Routing

set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set stage_input [expr {$route_step eq "global" ? "4_cts.odb" : "5_groute.odb"}]
source flow/cts_corners.tcl
source flow/cts_skew.tcl
set ::clock_tree_built 1
read_constraints

source flow/routing_layers.tcl

if {$route_step eq "global"} {
  # global route
  pin_access
  # Route with up to ten extra rounds, and write the database even if some
  # overflow remains, so that its congestion map can be read. On the second
  # pass's padded placement, 30 rounds left 6 overflowed edges after 30
  # minutes, and later rounds took clock nets off their non-default rule.
  # The detailed route starts only from a database without overflow.
  global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $reports/5_groute_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_port_skew $reports/5_groute_skew.txt
  report_corners 5_groute

  # Repair what the routed wires moved, unless GROUTE_REPAIR=0. Slew and
  # load are repaired with the placement stage's margins, then setup, then
  # hold at both corners with the HB delay cells freed again. The setup and
  # hold margins cover what extraction took from the estimates, because any
  # cell that the ECO adds later costs a second detailed route. In 1.0,
  # extraction took 9.7 ps from FF hold at a 10 ps margin, because the
  # estimate overstates the short nets of hold paths (median capacitance
  # 1.68 times the extracted), so the hold margin is now 15 ps.
  set slew_bound [expr {320.0 * (100 - $repair_slew_margin) / 100}]
  if {![info exists ::env(GROUTE_REPAIR)] || $::env(GROUTE_REPAIR)} {
    count_slew_over 5_groute 320
    count_slew_over 5_groute $slew_bound
    global_route -start_incremental
    repair_nets groute
    repair_timing -setup -setup_margin 40 -repair_tns 100
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    set before_hold [cell_names]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 15 -setup_margin 40
    set_dont_use $delay_cells
    count_hold_cells $before_hold
    repair_hold_nets
    join_fence
    detailed_placement -max_displacement {80 50}
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/5_groute_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_port_skew $reports/5_groute_skew_repaired.txt
    report_corners 5_groute_repaired

    # Repair slew once more where the incremental route lengthened wires
    # past the margin, and hold on what that moved.
    if {[count_slew_over 5_groute_repaired $slew_bound]} {
      global_route -start_incremental
      set before_round [cell_names]
      repair_design -max_wire_length $repair_max_wire_length \
        -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
      name_fence_repeaters $before_round
      set before_hold [cell_names]
      unset_dont_use $delay_cells
      repair_timing -hold -hold_margin 15 -setup_margin 40
      set_dont_use $delay_cells
      count_hold_cells $before_hold
      repair_hold_nets
      join_fence
      detailed_placement -max_displacement {80 50}
      check_placement -verbose
      global_route -end_incremental -congestion_report_file $reports/5_groute_congestion_repair2.rpt
      estimate_parasitics -global_routing
      report_corners 5_groute_repaired2
    }
    count_slew_over 5_groute_final 320
    count_slew_over 5_groute_final 290
    count_slew_over 5_groute_final $slew_bound
  }

  # Write the database.
  write_db $flow_out/5_groute.odb
  report_stage_time groute
  exit
}

# Route in detail. DROUTE_END_ITER can stop the router after its first
# iterations, which leaves violations but gives a routed database to time
# and check when a full run would not finish in the time at hand.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
puts "Detailed routing with at most $end_iteration iterations"
# Write the router's marker report after every iteration as well, so that a
# run stopped for time still leaves a map of where its markers lie.
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $end_iteration \
  -verbose 1
set drc_markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set drc_file [open $reports/5_route_drc.rpt]
  set drc_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
puts "Router DRC markers: $drc_markers"

# Check the antennas. The kit's technology LEF has no antenna rules and no
# diode cell, so a violation here stops the flow instead of being repaired.
set antennas [check_antennas -report_file $reports/5_route_antennas.txt]
puts "Antenna violations: $antennas"
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

# Write the database.
write_db $flow_out/5_route.odb
report_stage_time route
