# Held-wire route, one round

set work $::env(ECO_ROUTE_WORK)
set threads [expr {min($::env(NUM_CORES), 8)}]
set_thread_count $threads

# Print a step's wall time and peak memory. The kernel's peak is reset
# first, so that the figure is the step's own.
proc held_step {name script} {
  puts "held_route: $name ..."
  set file [open /proc/self/clear_refs w]
  puts -nonewline $file 5
  close $file
  set start [clock milliseconds]
  set code [catch {uplevel 1 $script} result options]
  set file [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+) kB} [read $file] -> peak_kb
  close $file
  puts [format "held_route: %s took %.1f s, peak %.2f GB" $name \
          [expr {([clock milliseconds] - $start) / 1000.0}] [expr {$peak_kb / 1048576.0}]]
  return -options $options $result
}

proc read_names {path} {
  set file [open $path]
  set names [lsearch -all -inline -not [split [string trim [read $file]] "\n"] ""]
  close $file
  return $names
}

proc microns {box} {
  lmap value $box {format %.3f [expr {double($value) / $::dbu}]}
}

held_step "reading" {
  read_db $::env(ECO_ROUTE_IN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# check the changed nets
set routed [dict create]
foreach name [read_names $::env(ECO_ROUTE_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "listed net $name is not in $::env(ECO_ROUTE_IN)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "listed net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "listed net $name still has a wire"
  }
  dict set routed $name listed
}

# Free the held nets that an earlier round found in the router's markers.
set freed_file $work/freed_request.txt
if {[file exists $freed_file]} {
  foreach name [read_names $freed_file] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      error "net $name cannot be freed: missing, special or without a wire"
    }
    if {![dict exists $routed $name]} {
      dict set routed $name freed
    }
  }
}
set freed_count [llength [lsearch -all [dict values $routed] freed]]
puts "held_route: [dict size $routed] nets to route, $freed_count of them freed"

# Box every pin of each net to route, and each changed cell, with a margin
# for detours. The router works inside these windows only, which may
# overlap.
set margin [expr {round([expr {[info exists ::env(ECO_ROUTE_MARGIN)] ? $::env(ECO_ROUTE_MARGIN) : 5.0}] * $dbu)}]
set boxes {}
dict for {name kind} $routed {
  set net [$block findNet $name]
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[llength $terms] == 0} {
    continue
  }
  set x1 [$die xMax]
  set y1 [$die yMax]
  set x2 [$die xMin]
  set y2 [$die yMin]
  foreach term $terms {
    set box [$term getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend boxes [list $x1 $y1 $x2 $y2]
}
foreach name [read_names $::env(ECO_ROUTE_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "listed cell $name is not in $::env(ECO_ROUTE_IN)"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set boxes [lsort -unique [lmap box $boxes {
  lassign $box x1 y1 x2 y2
  list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]
}]]
set windows {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set contained 0
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    if {$other ne $box && $x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2} {
      set contained 1
      break
    }
  }
  if {!$contained} {
    lappend windows $box
  }
}

# Cut the windows' bounding box into a grid at the windows' edges, and mark
# each grid cell inside a window or not.
set reach_x1 [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 0}]]
set reach_y1 [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 1}]]
set reach_x2 [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 2}]]
set reach_y2 [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 3}]]
proc grid_cells {x_low y_low x_high y_high} {
  set xs [lsort -integer -unique [concat $x_low $x_high [lmap window $::windows {lindex $window 0}] [lmap window $::windows {lindex $window 2}]]]
  set ys [lsort -integer -unique [concat $y_low $y_high [lmap window $::windows {lindex $window 1}] [lmap window $::windows {lindex $window 3}]]]
  set cells {}
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set inside 0
      foreach window $::windows {
        lassign $window u1 v1 u2 v2
        if {$x1 >= $u1 && $x2 <= $u2 && $y1 >= $v1 && $y2 <= $v2} {
          set inside 1
          break
        }
      }
      lappend cells [list $x1 $y1 $x2 $y2 $inside]
    }
  }
  return $cells
}
set window_area 0.0
foreach cell [grid_cells $reach_x1 $reach_y1 $reach_x2 $reach_y2] {
  lassign $cell x1 y1 x2 y2 inside
  if {$inside} {
    set window_area [expr {$window_area + double($x2 - $x1) * ($y2 - $y1)}]
  }
}
puts [format "held_route: %d windows, %.0f um2 together, %.1f%% of the die" [llength $windows] \
        [expr {$window_area / $dbu / $dbu}] [expr {100.0 * $window_area / ([$die dx] * [$die dy])}]]
set out [open $work/windows.txt w]
foreach window $windows {
  puts $out [microns $window]
}
close $out

# Return 1 if a box comes within the halo of a window. Shapes within 1 um
# of a window are held too, so that the router sees its neighbours beyond
# the window's edge.
set halo $dbu
proc near_window {x1 y1 x2 y2} {
  set halo $::halo
  if {$x1 >= $::reach_x2 + $halo || $x2 <= $::reach_x1 - $halo || $y1 >= $::reach_y2 + $halo || $y2 <= $::reach_y1 - $halo} {
    return 0
  }
  foreach window $::windows {
    lassign $window u1 v1 u2 v2
    if {$x1 < $u2 + $halo && $u1 - $halo < $x2 && $y1 < $v2 + $halo && $v1 - $halo < $y2} {
      return 1
    }
  }
  return 0
}

# The shapes of a wire, as {layer-or-via x1 y1 x2 y2 is-via x y}: segments
# and vias from the path iterator, and the router's patches (RECT ops),
# which the iterator leaves out, from the decoder.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iter [odb::dbWirePathItr]
proc wire_shapes {wire} {
  set shapes {}
  $::path_iter begin $wire
  while {[$::path_iter getNextPath $::path]} {
    while {[$::path_iter getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1 $x $y]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}] dx1 dy1 dx2 dy2
      lappend shapes [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                        [expr {$x + $dx2}] [expr {$y + $dy2}] 0]
    }
  }
  return $shapes
}

# Return the box of a wire's points with a 1 um margin, enough for line
# ends, via enclosures and patches.
proc wire_reach {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } else {
      continue
    }
    set x1 [expr {min($x1, $x)}]
    set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $x)}]
    set y2 [expr {max($y2, $y)}]
  }
  set reach $::dbu
  list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]
}

# Clear the guides that the full route left on every net, or the detailed
# router reads them for the held nets as well and stops on DRT-0218.
#
# Hold every other net as a special net. Its wire shapes near the windows
# become special boxes of type COREWIRE. The router reads a special box of
# type NONE as a path along its long side and extends both ends by half the
# width, so a held M2 or M3 line end seemed 9 nm longer than it is. New
# wires then met the real end corner to corner under the 20 nm of
# LEF58_CORNERSPACING while the router saw a parallel run. Any other type
# is read with truncated ends, which gives the shape as it is.
held_step "holding" {
  set held 0
  set outside 0
  set shape_count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    $net clearGuides
    if {[dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL" && [near_window {*}[wire_reach $wire]]} {
      foreach shape [wire_shapes $wire] {
        if {[near_window {*}[lrange $shape 1 4]]} {
          lappend shapes $shape
        }
      }
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    if {[llength $shapes] == 0} {
      incr outside
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape object x1 y1 x2 y2 is_via x y
      if {$is_via} {
        odb::dbSBox_create $swire $object $x $y COREWIRE
      } else {
        odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 COREWIRE
      }
      incr shape_count
    }
    incr held
  }
  dict for {name kind} $routed {
    if {$kind eq "freed"} {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
  }
  puts "held_route: $held nets held with $shape_count shapes near the windows, $outside other nets set aside"
}

# Crop the block to the cells and supply shapes near the windows. The die
# then grows to cover those cells whole, because the global router fails on
# a cell outside the die, and blockages over the rest of the die keep new
# wires in the windows, where every neighbour is known.
held_step "cropping" {
  set removed 0
  set dx1 [expr {max([$die xMin], $reach_x1 - $halo)}]
  set dy1 [expr {max([$die yMin], $reach_y1 - $halo)}]
  set dx2 [expr {min([$die xMax], $reach_x2 + $halo)}]
  set dy2 [expr {min([$die yMax], $reach_y2 + $halo)}]
  foreach kind {Inst BTerm} {
    foreach object [$block get${kind}s] {
      set box [$object getBBox]
      set supply [expr {$kind eq "BTerm" && [$object getSigType] in {POWER GROUND}}]
      if {!$supply && [near_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set dx1 [expr {min($dx1, [$box xMin])}]
        set dy1 [expr {min($dy1, [$box yMin])}]
        set dx2 [expr {max($dx2, [$box xMax])}]
        set dy2 [expr {max($dy2, [$box yMax])}]
      } else {
        odb::db${kind}_destroy $object
        incr removed
      }
    }
  }

  # Clear the access points of the full route. Over them, pin_access
  # stopped with a segmentation fault in dbITerm::setAccessPoint.
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set i [llength [$mpin getPinAccess]]} {$i > 0} {incr i -1} {
            $mpin clearPinAccess [expr {$i - 1}]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![near_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      odb::dbRow_destroy $row
    }
  }

  # Clip the supply shapes to the windows and their halo, since the global
  # router asks for shapes inside the die.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set x1 [$sbox xMin]
        set y1 [$sbox yMin]
        set x2 [$sbox xMax]
        set y2 [$sbox yMax]
        if {[$sbox isVia]} {
          if {![near_window $x1 $y1 $x2 $y2] || $x1 < $dx1 || $y1 < $dy1 || $x2 > $dx2 || $y2 > $dy2} {
            odb::dbSBox_destroy $sbox
          }
          continue
        }
        foreach window $windows {
          lassign $window u1 v1 u2 v2
          set c1 [expr {max($x1, $u1 - $halo, $dx1)}]
          set e1 [expr {max($y1, $v1 - $halo, $dy1)}]
          set c2 [expr {min($x2, $u2 + $halo, $dx2)}]
          set e2 [expr {min($y2, $v2 + $halo, $dy2)}]
          if {$c1 < $c2 && $e1 < $e2} {
            odb::dbSBox_create $swire [$sbox getTechLayer] $c1 $e1 $c2 $e2 [$sbox getWireShapeType]
          }
        }
        odb::dbSBox_destroy $sbox
      }
    }
  }
  $block setDieArea [odb::new_Rect $dx1 $dy1 $dx2 $dy2]
  $block setCoreArea [odb::new_Rect $dx1 $dy1 $dx2 $dy2]

  # Block every routing layer outside the windows.
  set blocked {}
  foreach cell [grid_cells $dx1 $dy1 $dx2 $dy2] {
    if {![lindex $cell 4]} {
      lappend blocked [lrange $cell 0 3]
    }
  }
  set tech [[ord::get_db] getTech]
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    foreach box $blocked {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }

  # Keep each track pattern on its own grid, from its first line in the die
  # to its last.
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns [list X {*}[$grid getGridPatternX $i]]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns [list Y {*}[$grid getGridPatternY $i]]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $patterns {
      lassign $pattern axis origin count step
      lassign [expr {$axis eq "X" ? [list $dx1 $dx2] : [list $dy1 $dy2]}] low high
      set first [expr {$origin < $low ? $origin + (($low - $origin + $step - 1) / $step) * $step : $origin}]
      set last [expr {min($origin + ($count - 1) * $step, $high)}]
      if {$first <= $last} {
        $grid addGridPattern$axis $first [expr {($last - $first) / $step + 1}] $step
      }
    }
  }
  puts "held_route: die cropped to [microns [list $dx1 $dy1 $dx2 $dy2]] um,\
    [llength $blocked] blocked boxes a layer, $removed cells and ports removed,\
    [llength [$block getInsts]] cells left"
}

source flow/routing_layers.tcl

held_step "pin access" {
  pin_access
}

held_step "global route" {
  global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $work/congestion.rpt -verbose
}

# Route in detail. The access points of the step above are kept, so the
# router does not compute them a second time.
set end_iteration [expr {[info exists ::env(ECO_ROUTE_ITER)] ? $::env(ECO_ROUTE_ITER) : 64}]
set drc_report $work/route_drc.rpt
foreach old [concat [list $drc_report] [glob -nocomplain $drc_report-*.rpt]] {
  file delete $old
}
held_step "detailed route" {
  tee -variable route_output [list detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
    -droute_end_iter $end_iteration -no_pin_access -verbose 1]
}

# markers after each iteration
set iteration ""
foreach line [split $route_output "\n"] {
  if {[regexp {Start (\d+)(?:st|nd|rd|th) .*iteration} $line -> iteration]} {
    continue
  }
  if {$iteration ne "" && [regexp {Number of violations = (\d+)} $line -> count]} {
    puts "held_route: iteration $iteration: $count markers"
    set iteration ""
  }
}

# Read the markers left at the end, with the held nets among their sources.
set markers 0
set marker_nets [dict create]
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*violation type: (.*)$} $line -> type]} {
      incr markers
      puts "held_route: marker $type"
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        dict set marker_nets [string range $source 4 end] 1
      }
    }
  }
  close $file
}
puts "held_route: router markers at the end: $markers"

# Free the held nets among the markers' sources for the next round, and end
# with status 3, which asks for that round.
if {$markers} {
  set retry {}
  foreach name [dict keys $marker_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend retry $name
    }
  }
  puts "held_route: held nets among the markers' sources: [llength $retry] ([lrange $retry 0 9])"
  if {[llength $retry] == 0} {
    error "$markers router markers on no held net"
  }
  set out [open $freed_file a]
  puts $out [join $retry "\n"]
  close $out
  exit 3
}

# every routed net has a wire
set unrouted {}
dict for {name kind} $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no route: [lrange $unrouted 0 9]"
}

set out [open $work/freed.txt w]
puts $out [join [lsort [dict keys [dict filter $routed value freed]]] "\n"]
close $out
write_db $work/scratch.odb
puts "held_route: wrote $work/scratch.odb"
