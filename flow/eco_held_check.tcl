# Rule check around the rerouted wires

set work $::env(ECO_ROUTE_WORK)
set_thread_count [expr {min($::env(NUM_CORES), 8)}]
set check_db [expr {[info exists ::env(ECO_CHECK_DB)] ? $::env(ECO_CHECK_DB) : $::env(ECO_ROUTE_SPLICED)}]
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [lsearch -all -inline -not [split [string trim [read $file]] "\n"] ""]
  close $file
  return $names
}

# Box each rerouted wire with a 0.5 um margin, and merge the boxes that
# overlap.
set routed [dict create]
foreach name [concat [read_names $::env(ECO_ROUTE_NETS)] [read_names $work/freed.txt]] {
  dict set routed $name 1
}
set margin [expr {$dbu / 2}]
set boxes {}
dict for {name value} $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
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
  lappend boxes [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] \
                   [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set index 0
    foreach other $result {
      lassign $other u1 v1 u2 v2
      if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        lset result $index [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] \
                              [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
        set merged 1
        break
      }
      incr index
    }
    if {$index == [llength $result]} {
      lappend result $box
    }
  }
  set boxes $result
}

# Split boxes into tiles of at most 30 um a side, because the checker's
# memory grows with the area that it checks at once (27 GB for 9,300 um2).
set tile [expr {30 * $dbu}]
set tiles {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  for {set x $x1} {$x < $x2} {incr x $tile} {
    for {set y $y1} {$y < $y2} {incr y $tile} {
      lappend tiles [list $x $y [expr {min($x + $tile, $x2)}] [expr {min($y + $tile, $y2)}]]
    }
  }
}

# Keep the boxes, or take those of an earlier check, so that a check of the
# input can count the markers that were there before.
if {[info exists ::env(ECO_CHECK_BOXES)]} {
  set file [open $::env(ECO_CHECK_BOXES)]
  set tiles [split [string trim [read $file]] "\n"]
  close $file
} else {
  set file [open $work/check_boxes.txt w]
  puts $file [join $tiles "\n"]
  close $file
}
set area 0.0
foreach box $tiles {
  lassign $box x1 y1 x2 y2
  set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
}
puts [format "held_check: %d boxes around %d rerouted nets, %.0f um2" [llength $tiles] [dict size $routed] $area]

# Check each box, and keep the markers whose sources include a rerouted net.
# A marker between held wires alone was there before the change.
set report [open $work/check_drc.rpt w]
set own 0
set held 0
set index 0
foreach box $tiles {
  incr index
  set box_report $work/check_drc_box.rpt
  file delete $box_report
  drt::check_drc -box $box -output_file $box_report
  set file [open $box_report]
  set text [read $file]
  close $file
  set box_own 0
  foreach block_text [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end] {
    set sources {}
    regexp -line {srcs:(.*)$} $block_text -> sources
    set mine 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      if {[dict exists $routed [string range $source 4 end]]} {
        set mine 1
      }
    }
    if {$mine} {
      incr box_own
      puts -nonewline $report "violation type:$block_text"
    } else {
      incr held
    }
  }
  incr own $box_own
  puts [format "held_check: box %d of %d (%.1f %.1f %.1f %.1f um): %d markers on rerouted nets" \
          $index [llength $tiles] {*}[lmap value $box {expr {double($value) / $dbu}}] $box_own]
}
close $report
file delete $work/check_drc_box.rpt
puts "held_check: $own markers on rerouted nets, $held between held wires only"
if {$own} {
  puts "held_check: markers in $work/check_drc.rpt"
  exit 1
}
