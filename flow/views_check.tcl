# Hand-off view check

set view_out $::env(VIEW_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

# Print one result and count it if it fails.
proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr ::failures
  }
}

# check the files
foreach file {rpr.gds rpr.lef rpr_ss.lib rpr_ff.lib rpr.v rpr_pg.v rpr_ss.spef rpr_ff.spef
              rpr_func.sdc rpr_shift.sdc rpr_pins.csv rpr_pins.rst rpr_manifest.tsv} {
  set path $view_out/$file
  set size [expr {[file exists $path] ? [file size $path] : 0}]
  verdict [expr {$size > 0}] "$file present, $size bytes"
}

# Read the abstract back with the kit's technology LEF.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $view_out/rpr.lef} message]} {
  verdict 0 "rpr.lef reads back: $message"
}
set master [[ord::get_db] findMaster rpr]
verdict [expr {$master ne "NULL"}] "rpr.lef holds the macro rpr"
if {$master ne "NULL"} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "views: rpr is %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  # signal pins on the outline, supply pins on M8 and M9
  set signal_layers [dict create]
  set off_edge {}
  set supply_layers [dict create]
  foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          dict set supply_layers [$mterm getName] $layer 1
          continue
        }
        dict incr signal_layers $layer
        if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
          lappend off_edge [$mterm getName]
        }
      }
    }
  }
  verdict [expr {![llength $off_edge]}] "signal pins on the outline: $signal_layers, [llength $off_edge] off the edge"
  foreach supply {VDD VSS} {
    set layers [expr {[dict exists $supply_layers $supply] ? [lsort [dict keys [dict get $supply_layers $supply]]] : {}}]
    verdict [expr {$layers eq {M8 M9}}] "$supply pins on [join $layers { and }]"
  }

  # obstructions on M1 to M7 only, each over the whole outline
  set obstructed [dict create]
  foreach box [$master getObstructions] {
    set whole [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height}]
    dict set obstructed [[$box getTechLayer] getName] $whole
  }
  set layers [lsort [dict keys $obstructed]]
  set partial [lmap layer $layers {expr {[dict get $obstructed $layer] ? [continue] : $layer}}]
  verdict [expr {$layers eq {M1 M2 M3 M4 M5 M6 M7} && ![llength $partial]}] \
    "obstructions on [join $layers { }], [llength $partial] layers not covered whole"
}

# Read each Liberty back and count the arcs of its ports.
foreach corner {ss ff} {
  set path $view_out/rpr_$corner.lib
  if {![file exists $path] || [catch {read_liberty $path} message]} {
    verdict 0 "rpr_$corner.lib reads back"
    continue
  }
  set header_file [open $path]
  set header [read $header_file 2000]
  close $header_file
  verdict [string match "*Generator: OpenROAD*write_timing_model*" $header] "rpr_$corner.lib names its generator"
  set cell [lindex [sta::get_lib_cells rpr_$corner/rpr] 0]
  verdict [expr {$cell ne ""}] "rpr_$corner.lib holds the cell rpr"
  if {$cell eq ""} {
    continue
  }
  foreach clock {clk pclk} {
    verdict [expr {[llength [get_lib_pins -quiet rpr_$corner/rpr/$clock]]}] "rpr_$corner.lib has the pin $clock"
  }
  set arcs [dict create clk 0 pclk 0]
  set timed_ports [dict create]
  # Skip the clock tree arcs, which have no pin to start from.
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    if {$from eq "NULL" || $to eq "NULL"} {
      continue
    }
    if {[$from name] in {clk pclk}} {
      dict incr arcs [$from name]
      dict set timed_ports [$to name] 1
    }
  }
  set ports [llength [get_lib_pins rpr_$corner/rpr/*]]
  verdict [expr {[dict get $arcs clk] > 0 && [dict get $arcs pclk] > 0}] \
    "rpr_$corner.lib arcs: [dict get $arcs clk] from clk, [dict get $arcs pclk] from pclk, [dict size $timed_ports] of $ports pins timed"
}

puts "views: $failures failed"
if {$failures} {
  exit 1
}
