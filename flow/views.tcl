# Hand-off views

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set view_out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$flow_out/views"}]
set view_input [expr {[info exists ::env(VIEW_INPUT)] ? $::env(VIEW_INPUT) : "6_final.odb"}]
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)
file mkdir $view_out/work $view_out/logs
set run_start [clock format [clock seconds] -format "%Y-%m-%d %H:%M:%S UTC" -gmt 1]
set products {}

# Load one corner only. With both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
if {$corner ni {ss ff}} {
  error "VIEW_CORNER must be ss or ff, not $corner"
}
if {$mode ni {"" func shift}} {
  error "VIEW_MODE must be func or shift, not $mode"
}
puts [expr {$mode eq "" ? "views: writing the $corner views" : "views: writing the $mode constraints at $corner"}]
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
puts "views: reading $database"
read_db $database
source $platform_dir/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, because the platform
# leaves them at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take the finishing stage's SPEF, or extract one if it is missing or older
# than the database, because a finishing run that failed after write_db
# leaves the last run's SPEF behind. The kit has one set of extraction
# rules, so both corners get the same parasitics. A database from before
# detailed routing gets placement estimates, for early views.
set spef [expr {$mode eq "" ? "$view_out/rpr_$corner.spef" : "$view_out/work/rpr_$mode.spef"}]
set stage_spef [file rootname $database].spef
set written $view_out/work/rpr_$corner.spef
set estimated [expr {![regexp {^(5_route|5_eco|5_slew|6_final|7_final)} $view_input]}]
if {$estimated} {
  estimate_parasitics -placement -spef_file $written
} elseif {[file exists $stage_spef] && [file mtime $stage_spef] >= [file mtime $database]} {
  set written $stage_spef
} else {
  define_process_corner -ext_model_index 0 rcx_patterns
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $written
}

# Escape the slashes of the clones' flat names in the SPEF, and give the
# clones those names while it is read, because read_spef drops the nets of
# a name whose slashes name no module instance. The names are restored
# before anything else is written, so the netlists keep the database's.
source flow/views_names.tcl
set block [ord::get_db_block]
set clone_names [escape_spef_names $written $spef $block]
puts "views: escaped [llength [dict get $clone_names bare]] names of [file tail $written]"
foreach kind {inst net} {
  dict for {name escaped} [dict get $clone_names $kind] {
    puts "views: $kind $name is $escaped in the SPEF"
  }
}
if {$written ne $stage_spef} {
  file delete $written
}
if {!$estimated} {
  rename_objects $block $clone_names
  read_spef $spef
  rename_objects $block $clone_names 1
}
puts "views: parasitics in $spef"

# List what this session wrote, for the manifest.
proc list_products {products} {
  global view_out corner mode run_start
  set session [expr {$mode eq "" ? $corner : $mode}]
  set settings [expr {$mode eq "" ? "VIEW_CORNER=$corner" : "VIEW_CORNER=$corner VIEW_MODE=$mode"}]
  set made [open $view_out/logs/views_$session.made w]
  foreach product $products {
    puts $made "[file tail $product]\tOpenROAD [ord::openroad_version] flow/views.tcl $settings, started $run_start, log logs/views_$session.log"
  }
  close $made
}

# Write one mode's constraints as read on this layout, so that the file
# reads without the sign-off helper. The port delays keep the reference
# pin that the helper picked by clock arrival on these parasitics, and
# every exception names its endpoints. Each mode takes a session of its
# own, because OpenSTA cannot remove a port delay that has a reference
# pin.
regexp {^(\d+)_} $view_input -> stage
set ::clock_tree_built [expr {$stage >= 4}]
if {$mode ne ""} {
  file delete $spef
  read_sdc constraints/rpr_$mode.sdc
  set constraints $view_out/rpr_$mode.sdc
  write_sdc -no_timestamp $constraints
  list_products [list $constraints]
  puts "views: wrote $constraints"
  exit
}
lappend products $spef

# Read a run-time copy of the functional constraints in which no driving
# cell sits on a clock port, because write_timing_model counts the clock
# port's driver into every arc (20 ps on clk and 38 ps on pclk at SS).
# The data inputs keep theirs.
set sdc_file [open constraints/rpr_func.sdc]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set model_lines {}
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell} $line]} {
    if {![string match {*\[all_inputs\]*} $line]} {
      error "cannot keep the driving cell off the clock ports in: $line"
    }
    set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
  }
  lappend model_lines $line
}
set model_sdc $view_out/work/rpr_func_model.sdc
set model_file [open $model_sdc w]
puts $model_file [join $model_lines \n]
close $model_file
read_sdc $model_sdc

# Write the timing model, then name its generator and source in the header.
set library $view_out/rpr_$corner.lib
write_timing_model -library_name rpr_$corner -cell_name rpr $library
set database_hash [lindex [exec sha256sum $database] 0]
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit " with local changes"
}
set conditions [dict get {ss "SS, 0.63 V, 100 C" ff "FF, 0.77 V, 0 C"} $corner]
set generator "OpenROAD [ord::openroad_version] write_timing_model, flow/views.tcl"
set library_file [open $library]
set library_text [read $library_file]
close $library_file
if {![regsub {comment\s*:\s*"[^"]*"\s*;} $library_text "comment : \"$generator\";" library_text]} {
  error "no comment attribute in the header of $library"
}
set library_file [open $library w]
puts $library_file "/*"
puts $library_file " * rpr timing model, functional mode, $conditions"
puts $library_file " * Generator: $generator"
puts $library_file " * Database: $view_input (SHA-256 $database_hash)"
puts $library_file " * Parasitics: [file tail $spef]"
puts $library_file " * Commit: $commit"
puts $library_file " */"
puts -nonewline $library_file $library_text
close $library_file
lappend products $library
puts "views: wrote $library"

# Write the views that do not depend on the corner from the slow session.
if {$corner eq "ss"} {

  # Obstruct M1 to M7 over the whole outline, because they carry the
  # block's own signals everywhere. M8 and M9 hold only the supply straps,
  # which are the VDD and VSS pins, so their obstructions are dropped.
  set abstract $view_out/work/rpr_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set abstract_file [open $abstract]
  set lef_lines [split [read $abstract_file] \n]
  close $abstract_file
  set kept {}
  set section ""
  set keep_layer 1
  foreach line $lef_lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
      set keep_layer 1
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep_layer [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
    }
    if {$keep_layer} {
      lappend kept $line
    }
  }
  set lef_file [open $view_out/rpr.lef w]
  puts -nonewline $lef_file [join $kept \n]
  close $lef_file
  lappend products $view_out/rpr.lef
  puts "views: wrote $view_out/rpr.lef"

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
  lappend products $view_out/rpr.v $view_out/rpr_pg.v
  puts "views: wrote $view_out/rpr.v and $view_out/rpr_pg.v"

  # pin map
  set pin_map_dir $view_out
  source flow/pin_map.tcl
  lappend products $view_out/rpr_pins.csv $view_out/rpr_pins.rst
}

list_products $products
puts "views: $corner session done"
