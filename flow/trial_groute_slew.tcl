# Trial, not a stage of the flow: the global route stage of flow/route.tcl
# with a slew margin in its repair_design, to judge at global route whether
# such a margin catches the long nets that the release database has over the
# 320 ps slew limit after extraction, and what it costs in cells and slack.
#
# It reads 4_cts.odb from FLOW_OUT and writes its database and reports there,
# so give it a folder of its own that holds a copy of 4_cts.odb:
#
#   FLOW_OUT=build/trial_groute FLOW_HOME=... NUM_CORES=8 DONT_USE_CELLS=... \
#     GROUTE_SLEW_MARGIN=20 openroad -exit -no_init -no_splash -threads 8 \
#     flow/trial_groute_slew.tcl
#
# The steps are those of the global route stage (route.tcl, ROUTE_STEP=global)
# but for the margin and the slew reports before and after the repair. They
# repeat route.tcl's lines instead of sharing a procedure with it, because any
# change of route.tcl's text makes the build folder's global and detailed
# routes, which the release rests on, run again (about five hours).

set route_step global
set stage_input 4_cts.odb
source flow/cts_corners.tcl
source flow/cts_skew.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
read_constraints
source flow/routing_layers.tcl

set margin [expr {[info exists ::env(GROUTE_SLEW_MARGIN)] ? $::env(GROUTE_SLEW_MARGIN) : 20}]
# The kit's Liberty gives the 320 ps limit (default_max_transition); the
# constraints set none.
set limit_ps 320.0
set margin_limit_ps [expr {$limit_ps * (100.0 - $margin) / 100.0}]

# Drivers of the 15 nets that the release run's database has over the limit
# at SS or FF after its timing ECO (flow/eco.tcl's report of the nets left).
set watched {
  place12795 u_window/u_lookup/_25615_ u_rowfile/_13672_ u_hfilter/place14269
  u_window/u_request/place13639 u_rowfile/place12257 u_hfilter/place14085
  u_rowfile/_13697_ u_rowfile/_14492_ u_rowfile/_15286_ u_rowfile/_10435_
  place15047 place12111 place12508 place12544
}

# Count the pins over a limit and say which watched drivers feed any of them.
proc slew_report {tag limit} {
  set_max_transition $limit [current_design]
  set pins [slew_violators]
  set_max_transition $::limit_ps [current_design]
  set drivers [dict create]
  foreach pin $pins {
    set driver [driver_of $pin]
    if {$driver ne ""} { dict incr drivers $driver }
  }
  puts [format "trial: %s: %d pins over %.0f ps on %d nets" $tag [llength $pins] $limit [dict size $drivers]]
  set caught 0
  foreach driver $::watched {
    if {[dict exists $drivers $driver]} {
      incr caught
      set master [get_property [get_cells $driver] ref_name]
      puts "trial: $tag: watched driver $driver ($master) has [dict get $drivers $driver] pins over"
    }
  }
  puts "trial: $tag: $caught of [llength $::watched] watched drivers have pins over [format %.0f $limit] ps"
}

pin_access
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $reports/5_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners trial_groute
foreach watched_driver $watched {
  if {[get_cells -quiet $watched_driver] eq ""} { puts "trial: watched driver $watched_driver is not in the database" }
}
slew_report before $limit_ps
slew_report before $margin_limit_ps

set cells_before [llength [get_cells -hierarchical *]]
global_route -start_incremental
repair_design -slew_margin $margin
repair_timing -setup -setup_margin 40 -repair_tns 100
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 40
set_dont_use $delay_cells
join_fence
detailed_placement -max_displacement {80 50}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_groute_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners trial_groute_repaired
puts "trial: cells [expr {[llength [get_cells -hierarchical *]] - $cells_before}] more after the repair"
slew_report after $limit_ps
slew_report after $margin_limit_ps

write_db $flow_out/5_groute.odb
report_stage_time trial_groute
