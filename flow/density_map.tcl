# Cell density map

# Print the share of each 10 um window that standard cells cover, over the
# row file fence (or over the core with AREA=core), from DB.
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/3_place.odb"}]
set area [expr {[info exists ::env(AREA)] ? $::env(AREA) : "fence"}]
set window_um 10.0
puts "density: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# choose the box
if {$area eq "fence"} {
  set region [$block findRegion rowfile_fence]
  if {$region eq "NULL"} {
    error "$db_file has no rowfile_fence region"
  }
  set box [lindex [$region getBoundaries] 0]
} else {
  set box [$block getCoreArea]
}
set x0 [$box xMin]
set y0 [$box yMin]
set window [expr {round($window_um * $dbu)}]
set columns [expr {int(ceil(double([$box xMax] - $x0) / $window))}]
set rows [expr {int(ceil(double([$box yMax] - $y0) / $window))}]

# Add up the cell area in each window, split at the window edges.
array set covered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell [$inst getBBox]
  set first_column [expr {max(0, ([$cell xMin] - $x0) / $window)}]
  set last_column [expr {min($columns - 1, ([$cell xMax] - $x0) / $window)}]
  set first_row [expr {max(0, ([$cell yMin] - $y0) / $window)}]
  set last_row [expr {min($rows - 1, ([$cell yMax] - $y0) / $window)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set wx0 [expr {$x0 + $column * $window}]
      set wy0 [expr {$y0 + $row * $window}]
      set dx [expr {min([$cell xMax], $wx0 + $window, [$box xMax]) - max([$cell xMin], $wx0)}]
      set dy [expr {min([$cell yMax], $wy0 + $window, [$box yMax]) - max([$cell yMin], $wy0)}]
      if {$dx > 0 && $dy > 0} {
        set key $column,$row
        set covered($key) [expr {([info exists covered($key)] ? $covered($key) : 0.0) + double($dx) * $dy}]
      }
    }
  }
}

# Print the map, north row first, each window's share of its area in the box.
puts [format "density: %s from (%.2f, %.2f) to (%.2f, %.2f) um, %g um windows, percent of each window" \
        $area [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $window_um]
puts [format "%8s %s" "y \\ x" [join [lmap column [lsearch -all [lrepeat $columns 0] 0] {
  format "%5.0f" [expr {($x0 + $column * $window) / double($dbu)}]}] ""]]
set densest 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%8.1f " [expr {($y0 + $row * $window) / double($dbu)}]]
  for {set column 0} {$column < $columns} {incr column} {
    set wx0 [expr {$x0 + $column * $window}]
    set wy0 [expr {$y0 + $row * $window}]
    set window_area [expr {double(min($wx0 + $window, [$box xMax]) - $wx0) * (min($wy0 + $window, [$box yMax]) - $wy0)}]
    set share [expr {100.0 * ([info exists covered($column,$row)] ? $covered($column,$row) : 0.0) / $window_area}]
    set densest [expr {max($densest, $share)}]
    append line [format "%5.0f" $share]
  }
  puts $line
}
puts [format "density: densest window %.1f%%" $densest]
