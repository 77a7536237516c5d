# Hand-off views

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set view_out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$flow_out/views"}]
set view_input [expr {[info exists ::env(VIEW_INPUT)] ? $::env(VIEW_INPUT) : "6_final.odb"}]
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)
file mkdir $view_out/work

# Load one corner only. With both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
if {$corner ni {ss ff}} {
  error "VIEW_CORNER must be ss or ff, not $corner"
}
puts "Writing the $corner views"
source $platform_dir/liberty_suppressions.tcl
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
  }
}

# The banks have a typical view only, so both corners take it.
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# read the database
set database $flow_out/$view_input
puts "Reading $database"
read_db $database
source $platform_dir/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, because the platform
# leaves them at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take the finishing stage's SPEF, or extract one if it is missing or older
# than the database, because a finishing run that failed after write_db
# leaves the last run's SPEF behind. A database from before detailed routing
# gets placement estimates, for early views.
set stage_spef [file rootname $database].spef
if {![regexp {^(5_route|6_final)} $view_input]} {
  estimate_parasitics -placement -spef_file $view_out/rpr.spef
} elseif {[file exists $stage_spef] && [file mtime $stage_spef] >= [file mtime $database]} {
  file copy -force $stage_spef $view_out/rpr.spef
  read_spef $view_out/rpr.spef
} else {
  define_process_corner -ext_model_index 0 rcx_patterns
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_out/rpr.spef
  read_spef $view_out/rpr.spef
}
puts "Parasitics in $view_out/rpr.spef"

# Read a run-time copy of the functional constraints without
# set_driving_cell, because write_timing_model counts the clock port's driver
# into every arc (about 25 ps). The removed lines go back in before the SDC
# is written.
set sdc_file [open constraints/rpr_func.sdc]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set drive_lines [lsearch -all -inline -regexp $sdc_lines {^\s*set_driving_cell}]
set model_sdc $view_out/work/rpr_func_undriven.sdc
set model_file [open $model_sdc w]
puts $model_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}] \n]
close $model_file
regexp {^(\d+)_} $view_input -> stage
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $model_sdc

# timing model
write_timing_model -library_name rpr_$corner -cell_name rpr $view_out/rpr_$corner.lib
puts "Wrote $view_out/rpr_$corner.lib"

# Write the views that do not depend on the corner from the slow session.
if {$corner eq "ff"} {
  exit
}

# Block every layer that the block occupies, because M1 to M7 are full of
# the block's own signals and the top has nothing to route across it.
write_abstract_lef -bloat_occupied_layers $view_out/rpr.lef
puts "Wrote $view_out/rpr.lef"

# netlists
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $view_out/rpr.v
write_verilog -include_pwr_gnd $view_out/rpr_pg.v
puts "Wrote $view_out/rpr.v and $view_out/rpr_pg.v"

# constraints
eval [join $drive_lines \n]
write_sdc -no_timestamp -digits 3 $view_out/rpr_func.sdc
puts "Wrote $view_out/rpr_func.sdc"
