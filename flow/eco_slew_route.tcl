# Routing step of the slew ECO (see eco_slew.tcl): route the changed nets
# alone, with every other wire of the block fixed
#
# The router routes every regular net of a database that it is given, and
# moves wires of nets that no change touched. Here the prep step's DEF is
# read into a fresh database, and each routed net that is not on the list of
# changed nets becomes a special net whose wires are special wires of the
# same shapes. The router then sees them as fixed shapes of their nets, and
# routes only the nets on the list. The database that this writes is a
# scratch copy: the splice step takes the changed nets' wires from it, and
# nothing else.
#
# The kit's technology LEF is read first and alone, as the flow's own
# database was made, so that layers and vias keep their numbers in both
# databases.

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set reports $flow_out/reports
set stage_start [clock seconds]
set_thread_count $::env(NUM_CORES)
proc report_stage_time {stage} {
  puts [format "%s took %d s" $stage [expr {[clock seconds] - $::stage_start}]]
}

set lef_dir $platform_dir/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef_dir/fakeram_256x64.lef
read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $flow_out/5_slew_unrouted.def
set block [ord::get_db_block]
source flow/routing_layers.tcl

# the changed nets, which keep no wire
set in [open $flow_out/5_slew_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $in]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $flow_out/5_slew_unrouted.def"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has a wire"
  }
  dict set changed $name 1
}
close $in
puts "eco: [dict size $changed] changed nets to route"

# Nets that an earlier round of this step found in the router's markers
# (5_slew_retry.txt) are routed again as well: their wires go here.
set retry_file $flow_out/5_slew_retry.txt
set freed [dict create]
if {[file exists $retry_file]} {
  set in [open $retry_file]
  foreach name [split [string trim [read $in]] "\n"] {
    dict set freed $name retry
  }
  close $in
}

# Held nets with shapes on M1, M2 or their vias within 0.1 um of a new or
# resized cell are routed again too, because their wires may cover the only
# access to that cell's pins. A first run without this ended with shorts on
# M2 that the router could not clear. The cells' boxes go into 2 um bins.
set margin 100
set bin 2000
set near_bins [dict create]
set in [open $flow_out/5_slew_cells.txt]
foreach name [split [string trim [read $in]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed cell $name is not in $flow_out/5_slew_unrouted.def"
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend near_bins "$bx $by" [list $x1 $y1 $x2 $y2]
    }
  }
}
close $in
proc near_changed_cell {x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      if {![dict exists $::near_bins "$bx $by"]} {
        continue
      }
      foreach box [dict get $::near_bins "$bx $by"] {
        lassign $box cx1 cy1 cx2 cy2
        if {$x1 <= $cx2 && $cx1 <= $x2 && $y1 <= $cy2 && $cy1 <= $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# The shapes of a wire, as {layer-or-via x1 y1 x2 y2 is-via}: segments and
# vias from the path iterator, and the router's patches (RECT ops), which the
# iterator leaves out, from the decoder: four numbers from the last point,
# on the path's layer.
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

# True if a shape lies on a pin access layer near a changed cell.
proc near_access {shape} {
  lassign $shape object x1 y1 x2 y2 is_via
  set layer [expr {$is_via ? [[$object getBottomLayer] getName] : [$object getName]}]
  if {$layer ni {M1 M2}} {
    return 0
  }
  return [near_changed_cell $x1 $y1 $x2 $y2]
}

# Make every other routed signal net special, with one special wire that
# holds each segment, via and patch of its route as a shape.
set held 0
set shape_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[dict exists $changed $name]} {
    error "changed net $name has a wire"
  }
  set shapes [wire_shapes $wire]
  if {![dict exists $freed $name]} {
    foreach shape $shapes {
      if {[near_access $shape]} {
        dict set freed $name near
        break
      }
    }
  }
  if {[dict exists $freed $name]} {
    odb::dbWire_destroy $wire
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape object x1 y1 x2 y2 is_via x y
    if {$is_via} {
      odb::dbSBox_create $swire $object $x $y NONE
    } else {
      odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
    }
    incr shape_count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special nets with $shape_count shapes"
puts "eco: [dict size $freed] held nets freed to be routed again: [llength [lsearch -all [dict values $freed] near]] near changed cells, [llength [lsearch -all [dict values $freed] retry]] from an earlier round's markers"
report_stage_time eco_slew_hold

# Route the changed and freed nets globally and in detail, with the flow's
# layers and settings. The detailed route stops after SLEW_ROUTE_ITER
# iterations (12 unless set): the first run without freed nets stood at 8 to
# 13 markers from its 4th iteration to its 22nd.
set end_iteration [expr {[info exists ::env(SLEW_ROUTE_ITER)] ? $::env(SLEW_ROUTE_ITER) : 12}]
pin_access
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $reports/5_slew_route_congestion.rpt -verbose
detailed_route \
  -output_drc $reports/5_slew_route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1
set drc_markers 0
set marker_nets [dict create]
if {[file exists $reports/5_slew_route_drc.rpt]} {
  set drc_file [open $reports/5_slew_route_drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[regexp {^\s*violation type} $line]} {
      incr drc_markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        dict set marker_nets [string range $source 4 end] 1
      }
    }
  }
  close $drc_file
}
puts "eco: router DRC markers: $drc_markers"

# With markers left, free the held nets among their sources for another
# round, and end with status 3, which the flow takes to run this step again.
if {$drc_markers} {
  set retry {}
  foreach name [dict keys $marker_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend retry $name
    }
  }
  puts "eco: held nets among the markers' sources: [llength $retry] ([lrange $retry 0 9])"
  if {[llength $retry] == 0} {
    error "the changed nets' route ends with $drc_markers DRC markers on no held net"
  }
  set out [open $retry_file a]
  puts $out [join $retry "\n"]
  close $out
  report_stage_time eco_slew_route
  exit 3
}
set unrouted 0
foreach name [concat [dict keys $changed] [dict keys $freed]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: net $name has no route"
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted changed or freed nets have no route"
}

# the freed nets, for the splice and check steps
set out [open $flow_out/5_slew_freed.txt w]
puts $out [join [dict keys $freed] "\n"]
close $out

write_db $flow_out/5_slew_scratch.odb
report_stage_time eco_slew_route
