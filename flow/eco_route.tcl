# ECO with new and resized cells on the routed database
#
# The stage starts from 5_eco.odb, the routed database that the finishing
# stage reads, and not from 6_final.odb. It holds every wire and the
# threshold-voltage swaps, and it has no filler cells yet, so that new cells
# find free sites without remove_fillers, and the result can go to the
# finishing stage as FINISH_INPUT=5_eco_route.odb.
#
# ECO_CHANGES names a change list (format in eco_incremental.tcl). Without
# it, ECO_DEMO_BUFFERS=N buffers the N nets with the worst slew at SS, which
# measures what an incremental route of a few new cells costs on the block.

set stage_input 5_eco.odb
source flow/cts_corners.tcl
source flow/eco_common.tcl
source flow/eco_incremental.tcl
set ::clock_tree_built 1
read_constraints
source flow/routing_layers.tcl

puts "eco_route: [count_routed_nets] nets have detailed routes in $flow_out/$stage_input"

# Read the change list, or choose the demo's nets. The demo judges slew on
# the extracted parasitics of the routed wires when the ECO stage has written
# them (the threshold-voltage swaps moved no wire), and on global-route
# estimates otherwise.
set change_file [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]
set demo_count [expr {[info exists ::env(ECO_DEMO_BUFFERS)] ? $::env(ECO_DEMO_BUFFERS) : ""}]
if {$change_file ne ""} {
  set changes [eco_read_changes $change_file]
} elseif {$demo_count ne ""} {
  set route_spef $flow_out/5_route.spef
  if {[file exists $route_spef]} {
    read_corner_spef $route_spef $flow_out/5_route.odb
    puts "eco_route: slew from the extracted parasitics in $route_spef"
  } else {
    estimate_parasitics -global_routing
    puts "eco_route: slew from global-route estimates, since $route_spef is missing"
  }
  set changes [eco_step "choice of the demo's nets" {
    eco_worst_slew_changes $demo_count ss BUFx4_ASAP7_75t_L
  }]
  eco_write_changes $changes $flow_out/5_eco_route_changes.txt
  puts "eco_route: wrote the demo's changes to $flow_out/5_eco_route_changes.txt"
} else {
  error "set ECO_CHANGES to a change list, or ECO_DEMO_BUFFERS to a number of nets"
}

# Route with the options of the detailed route stage. DROUTE_END_ITER stops
# the router early, as it does there.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set route_args [list -drc_report_iter_step 1 -droute_end_iter $end_iteration -verbose 1]
set faults [eco_route $changes $route_args $reports/5_eco_route join_fence]
eco_report_steps

# Keep a failed result under another name for inspection, so that make does
# not take it for the stage's output.
if {[llength $faults]} {
  write_db $flow_out/5_eco_route_failed.odb
  error "the ECO route failed: [join $faults {; }] (kept as $flow_out/5_eco_route_failed.odb)"
}
write_db $flow_out/5_eco_route.odb
puts "eco_route: wrote $flow_out/5_eco_route.odb"
report_stage_time eco_route
