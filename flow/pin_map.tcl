# Pin map

# Read a database when run on its own.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(DB)
}
if {![info exists pin_map_dir]} {
  set pin_map_dir [expr {[info exists ::env(PIN_MAP_DIR)] ? $::env(PIN_MAP_DIR) : "."}]
}
file mkdir $pin_map_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Name the die edge that a pin touches.
proc pin_edge {box die} {
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return none
}

# Group the ports by interface.
proc pin_group {name} {
  set base [regsub {\[\d+\]$} $name ""]
  if {[regexp {^(cmd|req|fill|pred|apb)_} $base -> prefix]} {
    return "${prefix}_*"
  }
  return $base
}

# Format microns.
proc um_text {value} {
  return [format "%.3f" $value]
}

# list the signal pins
set pin_list [open $pin_map_dir/rpr_pins.csv w]
puts $pin_list "port,direction,edge,layer,x_um,y_um"
set groups [dict create]
set signal_pins 0
foreach bterm [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "port $name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  set edge [pin_edge $box $die]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend groups [list [pin_group $name] $edge] [list $along $layer]
  puts $pin_list [join [list $name [string tolower [$bterm getIoType]] $edge $layer [um_text $x] [um_text $y]] ,]
  incr signal_pins
}
close $pin_list
puts "pins: $signal_pins signal pins in $pin_map_dir/rpr_pins.csv"

# Summarize each group on its edge, west edge first and each edge in order
# along it.
set rows {}
foreach key [dict keys $groups] {
  lassign $key group edge
  set pins [lsort -real -index 0 [dict get $groups $key]]
  set layers [dict create]
  foreach pin $pins {
    dict incr layers [lindex $pin 1]
  }
  set layer_text [join [lmap layer [lsort [dict keys $layers]] {
    expr {[dict size $layers] > 1 ? "$layer ([dict get $layers $layer])" : $layer}
  }] ", "]
  set pitch ""
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set step [expr {[lindex $pins $index 0] - [lindex $pins [expr {$index - 1}] 0]}]
    if {$pitch eq "" || $step < $pitch} {
      set pitch $step
    }
  }
  set edge_rank [lsearch {west south east north none} $edge]
  lappend rows [list $edge_rank [lindex $pins 0 0] $group $edge $layer_text [llength $pins] \
                  [lindex $pins 0 0] [lindex $pins end 0] $pitch]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# Summarize the supply straps by layer.
set supply_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
      dict lappend layers [[$box getTechLayer] getName] [list $width $direction]
    }
  }
  foreach layer [lsort [dict keys $layers]] {
    set straps [dict get $layers $layer]
    lappend supply_rows [list [$bterm getName] $layer [llength $straps] [lindex $straps 0 1] [lindex $straps 0 0]]
  }
}

# Write the groups as a table for the integration notes.
set table [open $pin_map_dir/rpr_pins.rst w]
puts $table ".. list-table::\n   :header-rows: 1\n"
puts $table "   * - Ports\n     - Edge\n     - Layer\n     - Pins\n     - From (um)\n     - To (um)\n     - Pitch (um)"
foreach row $rows {
  lassign $row rank start group edge layer_text count from to pitch
  puts $table "   * - ``$group``\n     - $edge\n     - $layer_text\n     - $count\n     - [um_text $from]\n     - [um_text $to]"
  puts $table "     - [expr {$pitch eq "" ? "" : [um_text $pitch]}]"
  puts [format "pins: %-10s %-6s %-16s %4d from %8.3f to %8.3f" $group $edge $layer_text $count $from $to]
}
puts $table "\n.. list-table::\n   :header-rows: 1\n"
puts $table "   * - Supply\n     - Layer\n     - Straps\n     - Direction\n     - Width (um)"
foreach row $supply_rows {
  lassign $row name layer count direction width
  puts $table "   * - ``$name``\n     - $layer\n     - $count\n     - $direction\n     - [um_text $width]"
  puts [format "pins: %-10s %-6s %3d %s straps, %.3f um wide" $name $layer $count $direction $width]
}
close $table
puts "pins: wrote $pin_map_dir/rpr_pins.rst"
