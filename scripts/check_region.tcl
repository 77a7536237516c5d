# Row file region check

# Usage: openroad -exit -no_init -no_splash scripts/check_region.tcl
# with DB (placed database), FILE_INSTANCE (default u_rowfile), NEIGHBOUR_INSTANCE
# (default u_vfilter) and MAX_PCT (default 12) in the environment.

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

# check that the region touches the vertical filter's placement
set touch_um [env_or TOUCH_UM 2.0]
set touch [expr {int($touch_um * $dbu)}]
set near 0
foreach inst $neighbour_cells {
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {[$bbox xMax] >= $bx0 - $touch && [$bbox xMin] <= $bx1 + $touch && [$bbox yMax] >= $by0 - $touch && [$bbox yMin] <= $by1 + $touch} {
      incr near
      break
    }
  }
}
puts "region: $near $neighbour_module cells within $touch_um um of the region"
if {$near == 0} {
  puts "region: FAIL region does not touch $neighbour_module"
  incr failures
}

if {$failures > 0} {
  puts "region: FAIL"
  exit 1
}
puts "region: PASS"
