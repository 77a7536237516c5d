# Hand-off constraint timing comparison

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set view_out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$flow_out/views"}]
set view_input [expr {[info exists ::env(VIEW_INPUT)] ? $::env(VIEW_INPUT) : "6_final.odb"}]
set mode $::env(VIEW_MODE)
set origin $::env(VIEW_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/views_names.tcl
if {$mode ni {func shift} || $origin ni {original written}} {
  error "VIEW_MODE must be func or shift and VIEW_SDC original or written, not $mode and $origin"
}
set summary_file $view_out/work/rpr_${mode}_$origin.timing
file mkdir $view_out/work
file delete $summary_file

# read the slow corner and the database
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $vt SS]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
set database $flow_out/$view_input
puts "sdc compare: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the SS view's parasitics as the views session does, with the clones
# renamed, or estimate them again on a database from before detailed
# routing.
set estimated [expr {![regexp {^(5_route|5_eco|5_slew|6_final|7_final)} $view_input]}]
if {$estimated} {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_parasitics -placement
  puts "sdc compare: placement estimates of the parasitics"
} else {
  set spef $view_out/rpr_ss.spef
  puts "sdc compare: reading $spef"
  set names [escape_spef_names $spef "" $block]
  rename_objects $block $names
  read_spef $spef
  rename_objects $block $names 1
}

# Read the mode's own constraints with the sign-off helper, or the written
# file with any source refused, as on a machine without the helper.
if {$origin eq "original"} {
  regexp {^(\d+)_} $view_input -> stage
  set ::clock_tree_built [expr {$stage >= 4}]
  set constraints constraints/rpr_$mode.sdc
} else {
  proc source {args} {
    error "sources [lindex $args end]"
  }
  set constraints $view_out/rpr_$mode.sdc
}
puts "sdc compare: timing $mode with $constraints"
if {[catch {read_sdc $constraints} message]} {
  puts "FAIL  [file tail $constraints] reads: $message"
  puts "sdc compare: FAIL, $constraints does not read"
  exit 1
}
set started [clock seconds]

# worst slack of each path group
set summary [dict create]
foreach group [sta::path_group_names] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {[llength $ends]} {
      dict set summary "$check slack, $group" [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
  }
}

# Sort every endpoint by what times it, once for setup and once for hold.
# An endpoint that set_false_path -hold takes out keeps its setup check.
foreach side {max min} {
  set timed($side) [dict create]
  set path_delay($side) [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    dict set timed($side) $pin 1
    if {[$end is_path_delay]} {
      dict set path_delay($side) $pin 1
    }
  }
}
dict set summary "endpoints, setup" [dict size $timed(max)]
dict set summary "endpoints, hold" [dict size $timed(min)]
dict set summary "endpoints, set_max_delay" [dict size $path_delay(max)]
dict set summary "endpoints, set_min_delay" [dict size $path_delay(min)]
set setup_only [llength [lmap pin [dict keys $timed(max)] {expr {[dict exists $timed(min) $pin] ? [continue] : $pin}}]]
set hold_only [llength [lmap pin [dict keys $timed(min)] {expr {[dict exists $timed(max) $pin] ? [continue] : $pin}}]]
dict set summary "endpoints, set_false_path -hold" $setup_only
dict set summary "endpoints, set_false_path -setup" $hold_only

# unconstrained endpoints as check_setup counts them
tee -quiet -variable unconstrained_report {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_report -> unconstrained
dict set summary "endpoints, unconstrained" $unconstrained
puts "sdc compare: timed in [expr {[clock seconds] - $started}] s"

set output [open $summary_file w]
dict for {key value} $summary {
  puts $output "$key\t$value"
  puts "sdc compare: $key: $value"
}
close $output
puts "sdc compare: wrote $summary_file"
if {$origin eq "original"} {
  exit
}

# Compare with the session that read the original constraints. Allow
# 0.01 ps on a slack, because write_sdc rounds every time to 0.0001 ps and
# both sessions time the same database, parasitics and reference pins, so
# a larger difference is a constraint that was lost or changed. Counts
# must match exactly.
set tolerance 0.01
set original_file $view_out/work/rpr_${mode}_original.timing
if {![file exists $original_file]} {
  puts "FAIL  $original_file present"
  puts "sdc compare: FAIL, rpr_$mode.sdc has nothing to compare with"
  exit 1
}
set input [open $original_file]
set original [dict create]
foreach line [split [string trim [read $input]] \n] {
  dict set original {*}[split $line \t]
}
close $input
set failures 0
foreach key [lsort -unique [concat [dict keys $original] [dict keys $summary]]] {
  set before [expr {[dict exists $original $key] ? [dict get $original $key] : "none"}]
  set after [expr {[dict exists $summary $key] ? [dict get $summary $key] : "none"}]
  set unit ""
  if {$before eq "none" || $after eq "none"} {
    set passed 0
  } elseif {[string match *slack* $key]} {
    set passed [expr {abs($after - $before) <= $tolerance}]
    set before [format %.2f $before]
    set after [format %.2f $after]
    set unit " ps"
  } else {
    set passed [expr {$before == $after}]
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $key: $before$unit with the constraints, $after$unit with rpr_$mode.sdc"
  incr failures [expr {!$passed}]
}
if {$failures} {
  puts "sdc compare: FAIL, rpr_$mode.sdc differs from the $mode constraints on $view_input in $failures of [dict size $original] figures"
  exit 1
}
puts "sdc compare: PASS, rpr_$mode.sdc times $view_input as the $mode constraints do"
