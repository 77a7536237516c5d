# Hand-off SPEF check

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set view_out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$flow_out/views"}]
set view_input [expr {[info exists ::env(VIEW_INPUT)] ? $::env(VIEW_INPUT) : "6_final.odb"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0
source flow/views_names.tcl

# Print one result and count it if it fails.
proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr ::failures
  }
}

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
puts "spef check: reading $database"
read_db $database
set block [ord::get_db_block]

# count the routed signal nets
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "spef check: $routed routed signal nets in $view_input"

foreach corner {ss ff} {
  set spef $view_out/rpr_$corner.spef
  if {![file exists $spef]} {
    verdict 0 "rpr_$corner.spef present"
    continue
  }

  # Compare the SPEF's nets with the routed nets. A database from before
  # detailed routing has no wires to compare with.
  if {[catch {exec grep -c {^\*D_NET } $spef} spef_nets]} {
    set spef_nets 0
  }
  if {$routed > 0} {
    verdict [expr {$spef_nets == $routed}] "rpr_$corner.spef holds $spef_nets nets, the database $routed routed signal nets"
  } else {
    puts "SKIP  rpr_$corner.spef holds $spef_nets nets, the database has no routed nets"
  }

  # Look for the flat clone names in the name map. A bare slash there
  # names a module instance that the database does not have.
  set names [escape_spef_names $spef "" $block]
  set bare [dict get $names bare]
  set flat [expr {[dict size [dict get $names inst]] + [dict size [dict get $names net]]}]
  verdict [expr {![llength $bare]}] "rpr_$corner.spef escapes the slashes of flat names: [llength $bare] of $flat bare"
  foreach name $bare {
    puts "      bare $name"
  }

  # Count the names that the views session's read_spef did not find,
  # because those nets have no parasitics in the Liberty view.
  set session_log $view_out/logs/views_$corner.log
  if {[file exists $session_log]} {
    set log_file [open $session_log]
    set missing [regexp -all -line {^\[WARNING STA-16(48|50)\]} [read $log_file]]
    close $log_file
    verdict [expr {$missing == 0}] "views_$corner.log: read_spef found every name, $missing not found"
  } else {
    verdict 0 "views_$corner.log present"
  }

  # Read it back as the views session does, with the clones renamed, and
  # count the names that read_spef does not find.
  puts "spef check: reading $spef"
  rename_objects $block $names
  tee -variable spef_log [list read_spef $spef]
  rename_objects $block $names 1
  set missing [regexp -all -line {^\[WARNING STA-16(48|50)\]} $spef_log]
  set warnings [regexp -all -line {^\[WARNING } $spef_log]
  verdict [expr {$missing == 0}] "rpr_$corner.spef reads back with $missing names not found, $warnings warnings"

  # Count the drivers of routed nets that have no parasitics or only part
  # of them. The drivers of unrouted nets (unused bank outputs, open ports,
  # the clock tree's dummy loads) have nothing to annotate.
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set unannotated 0
  set routed_unannotated {}
  set partial 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated} $line -> count]} {
      set section full
      set unannotated $count
    } elseif {[regexp {^Found (\d+) partially} $line -> count]} {
      set section partial
      set partial $count
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> driver]} {
      set pin [get_pins -quiet $driver]
      if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } else {
        set net [[sta::sta_to_db_port [get_ports $driver]] getNet]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend routed_unannotated $driver
      }
    }
  }
  verdict [expr {![llength $routed_unannotated] && $partial == 0}] \
    "rpr_$corner.spef annotates every routed net: [llength $routed_unannotated] of $unannotated unannotated drivers on routed nets, $partial partially annotated"
  foreach driver [lrange $routed_unannotated 0 9] {
    puts "      unannotated $driver"
  }
}

puts "spef check: $failures failed"
if {$failures} {
  exit 1
}
