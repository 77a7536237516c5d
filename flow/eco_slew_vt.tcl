# Threshold-voltage swaps after the slew ECO
#
# The slew ECO (eco_slew.tcl) routes the changed nets and the nets it frees
# around the new cells again, and some of the freed nets come out longer.
# This stage moves the driver of each net still over the slew limit to its SL
# variant, which has the same outline, pins and metal (see eco.tcl), so every
# wire stands. It fails if timing at any corner ends worse, and writes
# 5_slew_vt.odb. ECO_DRY=1 writes nothing.

set stage_input 5_slew.odb
source flow/cts_corners.tcl
source flow/cts_skew.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
read_constraints
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)}]

puts "eco: [count_routed_nets] nets have detailed routes"
read_corner_spef $flow_out/5_slew.spef $flow_out/$stage_input
set_case_analysis 0 [get_ports scan_en]
set before_timing [timing_figures]
unset_case_analysis [get_ports scan_en]

set slew_before [slew_violators]
puts "eco: [llength $slew_before] pins over the slew limit"
set swapped 0
foreach pin $slew_before {
  set driver [driver_of $pin]
  set inst [db_inst $driver]
  if {$inst eq "NULL"} {
    continue
  }
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $old -> base]} {
    continue
  }
  set new ${base}SL
  if {[[ord::get_db] findMaster $new] eq "NULL"} {
    continue
  }
  replace_cell $driver $new
  puts "eco: swap $driver $old -> $new (slew)"
  incr swapped
}
set slew_after [slew_violators]
puts "eco: [llength $slew_after] pins over the slew limit after $swapped drivers went to SL"
report_slew_drivers $slew_after

set_case_analysis 0 [get_ports scan_en]
set after_timing [timing_figures]
unset_case_analysis [get_ports scan_en]
report_corners 5_slew_vt
set worse [worse_figures $before_timing $after_timing]
if {[llength $worse]} {
  error "the swaps made [join $worse {, }] worse"
}
check_placement -verbose
if {$dry} {
  puts "eco: dry run, no database written"
} else {
  write_db $flow_out/5_slew_vt.odb
  puts "eco: wrote $flow_out/5_slew_vt.odb"
}
report_stage_time eco_slew_vt
