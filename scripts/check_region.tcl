# Row file region check

# Usage: openroad -exit -no_init -no_splash scripts/check_region.tcl
# with DB (placed database), FILE_INSTANCE (default u_rowfile), NEIGHBOUR_INSTANCE
# (default u_vfilter), MAX_PCT (default 12) and TOUCH_UM (default 2.0) in the environment.

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set db_file [env_or DB build/flow/3_place.odb]
set file_module [env_or FILE_INSTANCE u_rowfile]
set neighbour_module [env_or NEIGHBOUR_INSTANCE u_vfilter]
set max_pct [env_or MAX_PCT 12]
set failures 0

puts "region: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the cells of a hierarchical instance by their name prefix
proc instance_cells {block prefix} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}/*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

set file_cells [instance_cells $block $file_module]
set neighbour_cells [instance_cells $block $neighbour_module]
puts "region: $file_module has [llength $file_cells] cells, $neighbour_module has [llength $neighbour_cells]"
if {[llength $file_cells] == 0 || [llength $neighbour_cells] == 0} {
  puts "region: FAIL no cells found for a module"
  exit 1
}

# find the region that holds most of the row file
set votes [dict create]
foreach inst $file_cells {
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    dict incr votes [[$group getRegion] getName]
  }
}
set region "NULL"
set best 0
dict for {name count} $votes {
  if {$count > $best} {
    set best $count
    set region [$block findRegion $name]
  }
}
if {$region eq "NULL"} {
  puts "region: FAIL no region holds $file_module"
  exit 1
}

# measure the region against the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set region_area 0.0
set boxes {}
foreach box [$region getBoundaries] {
  set region_area [expr {$region_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pct [expr {100.0 * $region_area / $core_area}]
puts [format "region: %s area %.1f um2, core %.1f um2, %.2f%% (limit %s%%)" [$region getName] $region_area $core_area $pct $max_pct]
if {$pct > $max_pct} {
  puts "region: FAIL region exceeds the limit"
  incr failures
}

# check that every row file cell lies inside the region
proc inside {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}
set outside 0
foreach inst $file_cells {
  if {![$inst isPlaced]} {
    incr outside
    continue
  }
  set bbox [$inst getBBox]
  if {![inside $boxes [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    incr outside
  }
}
puts "region: $outside of [llength $file_cells] row file cells outside the region"
if {$outside > 0} {
  puts "region: FAIL row file cells outside the region"
  incr failures
}

# Count the cells of other units that were placed inside the region.
set file_names [dict create]
foreach inst $file_cells {
  dict set file_names [$inst getName] 1
}
set foreign 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $file_names [$inst getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  if {[inside $boxes [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    incr foreign
  }
}
puts "region: $foreign cells of other units inside the region"

# Measure how far the vertical filter's cells outside the region lie from
# it, the nearest one and their centre, and check that the nearest touches.
proc box_gap {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $x1, $x0 - $bx1)}]
  set dy [expr {max(0, $by0 - $y1, $y0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}
set touch_um [env_or TOUCH_UM 2.0]
set nearest ""
set nearest_name ""
set near 0
set inside_count 0
set outside_count 0
set sum_x 0.0
set sum_y 0.0
foreach inst $neighbour_cells {
  set bbox [$inst getBBox]
  if {[inside $boxes [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    incr inside_count
    continue
  }
  incr outside_count
  set sum_x [expr {$sum_x + ([$bbox xMin] + [$bbox xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$bbox yMin] + [$bbox yMax]) / 2.0}]
  set gap ""
  foreach box $boxes {
    set box_gap [box_gap [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $box]
    if {$gap eq "" || $box_gap < $gap} {
      set gap $box_gap
    }
  }
  set gap [expr {$gap / $dbu}]
  if {$gap <= $touch_um} {
    incr near
  }
  if {$nearest eq "" || $gap < $nearest} {
    set nearest $gap
    set nearest_name [$inst getName]
  }
}
if {$outside_count == 0} {
  puts "region: FAIL every $neighbour_module cell lies inside the region"
  exit 1
}
set centre_x [expr {$sum_x / $outside_count}]
set centre_y [expr {$sum_y / $outside_count}]
set centre_gap ""
foreach box $boxes {
  set gap [expr {[box_gap $centre_x $centre_y $centre_x $centre_y $box] / $dbu}]
  if {$centre_gap eq "" || $gap < $centre_gap} {
    set centre_gap $gap
  }
}
puts [format "region: nearest %s cell %.2f um from the region (%s), %d within %s um, %d inside" \
        $neighbour_module $nearest $nearest_name $near $touch_um $inside_count]
puts [format "region: centre of the %s cells outside (%.2f, %.2f) um, %.2f um from the region" \
        $neighbour_module [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $centre_gap]
if {$nearest > $touch_um} {
  puts "region: FAIL region does not touch $neighbour_module"
  incr failures
}

if {$failures > 0} {
  puts "region: FAIL"
  exit 1
}
puts "region: PASS"
