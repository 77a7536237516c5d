# Hold floor of one corner

# The port budgets count from the register whose clock arrival lies nearest
# the mean over every corner loaded, chosen when the constraints are read.
# The two-corner stages read the constraints before the SPEF, so they choose
# without wire delay and over SS and FF together, and their scan input hold
# paths then start 14.5 ps later than in the sign-off's SS timing. This stage
# loads one corner and reads the SPEF ahead of the constraints, as the
# sign-off does, and then moves cells of each hold path under the corner's
# floor one step slower (SL to L, L to R), as the two-corner hold floor does.
# At SS a swap stays only while setup stays above its floor. Swaps keep
# every wire, so the SPEF stays valid.
set corner $::env(ECO_HOLD_CORNER)
if {$corner ni {ss ff}} {
  error "ECO_HOLD_CORNER must be ss or ff, not $corner"
}
set flow_out $::env(FLOW_OUT)
set stage_input $::env(ECO_HOLD_INPUT)
set stage_output $::env(ECO_HOLD_OUTPUT)
set hold_floor $::env(ECO_HOLD_FLOOR_PS)
set setup_floor $::env(ECO_SETUP_FLOOR_PS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_start [clock seconds]
set_thread_count $::env(NUM_CORES)

# Read one corner. The banks have a typical view only.
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
  }
}
read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib

puts "hold_corner: reading $flow_out/$stage_input"
read_db $flow_out/$stage_input
set block [ord::get_db_block]

# Read the SPEF, then the constraints, then the SPEF again, because the
# port loads that the constraints set are timed only once the SPEF is read
# after them. Free scan_en as the other stages do, so that shift paths count.
set spef $flow_out/5_route.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $flow_out/5_route.odb]} {
  error "$spef is missing or older than $flow_out/5_route.odb"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/rpr_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 500 [get_ports scan_en]
set_input_delay -clock pclk 500 -add_delay [get_ports scan_en]
read_spef $spef
puts [format "hold_corner: mean clk arrival at %s %.1f ps" $corner [mean_clock_arrival clk]]

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::corner] $side]]
}

proc slower_variant {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base vt]} {
    return ""
  }
  set name $base[expr {$vt eq "SL" ? "L" : "R"}]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc setup_held {} {
  return [expr {$::corner ne "ss" || [worst max] >= $::setup_floor}]
}

# Report the worst hold path as read here.
report_checks -path_delay min -format full_clock_expanded -digits 1
puts [format "hold_corner: before, %s hold %.1f ps, %s setup %.1f ps; floors hold %.1f ps, setup %.1f ps" \
        $corner [worst min] $corner [worst max] $hold_floor $setup_floor]
if {![setup_held]} {
  puts "hold_corner: setup is under its floor before any swap, and the step fails"
  exit 1
}

# Walk the data cells of each path under the floor from its end back to its
# startpoint, where the path's pins begin, and keep a swap only if the path
# gains at least 0.1 ps and setup holds. Registers, clock gates and banks
# end the walk and are never swapped.
# Path objects do not survive a swap, so each round first takes the
# endpoint, slack and cells of every path under the floor.
set swaps 0
set tried [dict create]
foreach round {1 2 3 4 5 6 7 8} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 50 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set cells {}
    foreach pin [lrange [[$path path] pins] 1 end] {
      if {[get_full_name $pin] eq $start || [$pin is_top_level_port]} {
        break
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(SDF|DFF|ICG|fakeram)} [get_property $cell ref_name]]} {
        break
      }
      set name [get_full_name $cell]
      if {[lsearch -exact $cells $name] < 0} {
        lappend cells $name
      }
    }
    lappend failing [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] $cells]
    puts [format "hold_corner: %s %.1f ps, data cells %s" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] $cells]
  }
  if {![llength $failing]} {
    break
  }
  set progress 0
  foreach entry $failing {
    lassign $entry endpoint before cells
    foreach name $cells {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [slower_variant $old]
      if {$new eq ""} {
        continue
      }
      replace_cell $name $new
      set after [get_property [get_pins $endpoint] slack_min]
      if {![setup_held] || $after < $before + 0.1} {
        replace_cell $name $old
        continue
      }
      puts [format "hold_corner: swap %s %s -> %s, %s %.1f -> %.1f ps" $name $old $new $endpoint $before $after]
      incr swaps
      set progress 1
      break
    }
  }
  if {!$progress} {
    break
  }
}

set hold [worst min]
set setup [worst max]
puts [format "hold_corner: after %d swaps, %s hold %.1f ps, %s setup %.1f ps" $swaps $corner $hold $corner $setup]
# Write a database that misses a floor under another name, so that make
# does not take it for the stage's output.
if {$hold < $hold_floor || ![setup_held]} {
  set record [file rootname $stage_output]_missed.odb
  write_db $record
  puts "hold_corner: a floor is still missed; [file tail $record] is written for the record, and the step fails"
  exit 1
}
write_db $stage_output
puts "hold_corner: $corner took [expr {[clock seconds] - $stage_start}] s"
