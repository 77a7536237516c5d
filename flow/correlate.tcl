# Parasitic correlation tables

# Take the mode and every path from the environment
foreach name {CORRELATE_MODE CORRELATE_DB CORRELATE_SPEF CORRELATE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(CORRELATE_MODE)
if {$mode ni {estimate extract}} {
  error "CORRELATE_MODE must be estimate or extract, not $mode"
}
set input_db [file normalize $::env(CORRELATE_DB)]
set spef [file normalize $::env(CORRELATE_SPEF)]
set table [file normalize $::env(CORRELATE_TABLE)]
set totals_script [file join [file dirname [file dirname [file normalize [info script]]]] scripts correlate.py]
if {![file exists $input_db]} {
  error "$input_db does not exist"
}
set run_start [clock seconds]

# Print a step with the minutes since the start.
proc progress {text} {
  puts [format "correlate: %5.1f min  %s" [expr {([clock seconds] - $::run_start) / 60.0}] $text]
  flush stdout
}

# Load the database through the stage setup. cts_corners.tcl reads
# $flow_out/$stage_input and makes $flow_out/reports, so FLOW_OUT is set to
# the table's own folder and the database is named relative to it. Nothing
# is written next to the database.
set out_dir [file dirname $table]
file mkdir $out_dir
set ::env(FLOW_OUT) $out_dir
set out_parts [file split $out_dir]
set db_parts [file split $input_db]
set common 0
while {$common < [llength $out_parts] && [lindex $out_parts $common] eq [lindex $db_parts $common]} {
  incr common
}
set stage_input [file join {*}[lrepeat [expr {[llength $out_parts] - $common}] ..] {*}[lrange $db_parts $common end]]
progress "loading $input_db"
source flow/cts_corners.tcl
set ::clock_tree_built 1

# Read the block's constraints, or another design's SDC when one is given.
if {[info exists ::env(CORRELATE_SDC)] && $::env(CORRELATE_SDC) ne ""} {
  read_sdc $::env(CORRELATE_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_constraints
}

# Apply other layer values on top of the platform's, to check a fit.
if {[info exists ::env(CORRELATE_RC)] && $::env(CORRELATE_RC) ne ""} {
  puts "correlate: layer values from $::env(CORRELATE_RC)"
  source $::env(CORRELATE_RC)
}

# List length and via columns in stack order
set column_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    lappend column_layers [list [$layer getNumber] len_[$layer getName] 1]
  } elseif {$type eq "CUT"} {
    lappend column_layers [list [$layer getNumber] via_[$layer getName] 0]
  }
}

# Use the guides that the global route left in the database. A fresh
# session loads them on the first query, so no new global route is needed.
if {$mode eq "estimate"} {
  source flow/routing_layers.tcl
  if {![grt::have_routes]} {
    error "$input_db has no global routes"
  }
}

# Skip supply and special nets, as the router and the extractor do.
set nets {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} {
    continue
  }
  lappend nets [list $net $db_net]
}
progress "[llength $nets] signal and clock nets"

# Take lengths per layer as the parasitics see them. The global router's
# lengths add the stubs from the gcell centres to the pins, as its estimate
# does.
# A detailed route's wires are measured before extraction, which rewrites
# the router's patches in memory.
set lengths [dict create]
set unrouted 0
foreach entry $nets {
  lassign $entry net db_net
  if {$mode eq "estimate"} {
    dict set lengths $db_net [grt::route_layer_lengths $db_net]
  } elseif {[$db_net getWire] ne "NULL"} {
    dict set lengths $db_net [drt::route_layer_lengths [$db_net getWire]]
  } else {
    incr unrouted
  }
}
progress "measured the route of every net, $unrouted without wires"

# Estimate or extract
if {$mode eq "estimate"} {
  estimate_parasitics -global_routing -spef_file $spef
  # The estimate writes one SPEF per corner, named after the corner.
  set spef_file [file rootname $spef]_ss[file extension $spef]
} else {
  source flow/eco_common.tcl
  progress "[count_routed_nets] nets have detailed routes, extracting"
  extract_spef $spef
  read_corner_spef $spef $input_db
  set spef_file $spef
}
if {![file exists $spef_file]} {
  error "no SPEF was written at $spef_file"
}
progress "wrote $spef_file"

# Sum each net's resistors and capacitors from the SPEF.
set totals [dict create]
foreach line [split [exec python3 $totals_script totals $spef_file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] name resistance capacitance
  dict set totals $name [list $resistance $capacitance]
}
progress "[dict size $totals] nets in the SPEF"

# Time both corners.
sta::find_timing
progress "timed"
set scenes [list [sta::find_scene ss] [sta::find_scene ff]]

set clock_nets [dict create]
foreach db_net [sta::find_all_clk_nets] {
  dict set clock_nets $db_net 1
}

# Write the table
set header {net kind driver unit rule pins}
foreach column $column_layers {
  lappend header [lindex $column 1]
}
lappend header wire_r_kohm wire_c_ff slew_ss_ps slew_ff_ps
set stream [open $table w]
puts $stream [join $header "\t"]
set count 0
set missing 0
foreach entry $nets {
  lassign $entry net db_net
  set name [get_full_name $net]
  set kind [expr {[dict exists $clock_nets $db_net] ? "clock" : "signal"}]
  set driver "-"
  set unit "-"
  set pins 0
  set worst {-1 -1}
  set pin_iterator [$net connected_pin_iterator]
  while {[$pin_iterator has_next]} {
    set pin [$pin_iterator next]
    incr pins
    if {[$pin is_top_level_port]} {
      if {[$pin is_driver]} {
        set driver port
        set unit port
      }
    } elseif {[$pin is_driver] && $driver eq "-"} {
      set instance [$pin instance]
      set driver [get_property $instance ref_name]
      # Cells at the top of the flat netlist (buffers, clock tree) have no
      # unit in their names, so they are counted as top.
      set parts [split [get_full_name $instance] /]
      set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
    }
    if {![$pin is_load]} {
      continue
    }
    foreach vertex [$pin vertices] {
      set index 0
      foreach scene $scenes {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge $scene max 0 2]
          if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]: $slew"
          }
          lset worst $index [expr {max([lindex $worst $index], $slew)}]
        }
        incr index
      }
    }
  }
  $pin_iterator finish

  set rule [$db_net getNonDefaultRule]
  set row [list $name $kind $driver $unit [expr {$rule eq "NULL" ? "-" : [$rule getName]}] $pins]
  if {[dict exists $lengths $db_net]} {
    set layer_lengths [dict get $lengths $db_net]
    foreach column $column_layers {
      lassign $column number title routing
      set value [lindex $layer_lengths $number]
      lappend row [expr {$routing ? [format %.3f [expr {double($value) / $dbu}]] : $value}]
    }
  } else {
    foreach column $column_layers {
      lappend row NA
    }
  }
  set key [string map {\\ ""} $name]
  if {[dict exists $totals $key]} {
    lappend row {*}[dict get $totals $key]
  } else {
    lappend row NA NA
    incr missing
  }
  foreach value $worst {
    lappend row [expr {$value < 0 ? "NA" : $value}]
  }
  puts $stream [join $row "\t"]
  incr count
  if {$count % 20000 == 0} {
    progress "$count nets written"
  }
}
close $stream
progress "wrote $count nets to $table, $missing without parasitics in the SPEF"
