# Clock arrival at the port registers

# Return {corner seconds} for the rising edge at a clock pin, midway between
# its early and late arrival, as sign-off takes it.
proc clock_pin_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} {
        continue
      }
      if {$name eq $clock} {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  set latency [dict create]
  dict for {corner values} $times {
    dict set latency $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $latency
}

# Return the clock pins of the registers that an input port reaches or that
# drive an output port, in functional mode. Resets and crossings end on
# set_max_delay and count as no port path.
proc port_register_pins {} {
  set pins [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || ![$end is_check]} {
      continue
    }
    set clock_pin [[$end target_clk_path] pin]
    dict set pins [get_full_name $clock_pin] $clock_pin
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}

# Report the latency spread of each clock at each corner, over all its
# registers and over those on port paths, against the sign-off bar of 5% of
# the period or 30 ps, whichever is larger. Banks are reported apart, since
# they are no sinks for the mean.
proc report_port_skew {file} {
  set out [open $file w]
  set_case_analysis 0 [get_ports scan_en]
  set at_ports [port_register_pins]
  set slew_worst 0.0
  set slew_pin ""
  set latencies [dict create]
  set banks [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set latency [clock_pin_latency $pin $clock]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      dict set banks [get_full_name $pin] $latency
      continue
    }
    dict set latencies $clock [get_full_name $pin] $latency
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }
  set lines {}
  lappend lines [format "%-5s %-6s %6s %8s %8s %8s %6s %8s %8s %8s %5s" \
                   clock corner sinks mean_ps min_ps max_ps ports port_min port_max worst_off over]
  dict for {clock pins} $latencies {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max(0.05 * $period, 30.0)}]
    foreach corner {ss ff} {
      set all {}
      set ports {}
      dict for {name latency} $pins {
        if {![dict exists $latency $corner]} {
          continue
        }
        set value [sta::time_sta_ui [dict get $latency $corner]]
        lappend all $value
        if {[dict exists $at_ports $name]} {
          lappend ports [list $value $name]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach entry $ports {
        lassign $entry value name
        set off [expr {abs($value - $mean)}]
        if {$off > $bar} {
          incr over
        }
        if {$off > $worst} {
          set worst $off
          set worst_pin $name
        }
      }
      set port_values [lmap entry $ports {lindex $entry 0}]
      lappend lines [format "%-5s %-6s %6d %8.1f %8.1f %8.1f %6d %8.1f %8.1f %8.1f %5d" \
                       $clock $corner [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
                       [llength $ports] [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] $worst $over]
      puts $out "$clock $corner: bar [format %.0f $bar] ps, farthest port register $worst_pin"
    }
  }
  foreach line $lines {
    puts $line
    puts $out $line
  }
  dict for {name latency} $banks {
    set bank [get_cells -of_objects [get_pins $name]]
    set starts [get_fanin -to [get_pins -of_objects $bank -filter "direction == input && name =~ addr_in*"] -flat -startpoints_only]
    set words {}
    foreach {corner value} $latency {
      set inputs [lmap pin $starts {dict get [dict get $latencies clk] [get_full_name $pin] $corner}]
      set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}]]
      lappend words [format "%s %.1f ps (address registers %.1f ps)" $corner [sta::time_sta_ui $value] $mean]
    }
    set line "bank $name: [join $words {, }]"
    puts $line
    puts $out $line
  }
  set line [format "worst clock pin slew %.1f ps (SS, an upper bound for typical) at %s" $slew_worst $slew_pin]
  puts $line
  puts $out $line
  close $out
  unset_case_analysis [get_ports scan_en]
}
