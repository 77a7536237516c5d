# Scan chains after the clock tree

# Return the flop or port that drives a pin through buffers and inverters.
proc scan_driver {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $cell]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set iterm [$cell findITerm A]
  }
}

# Return the SI pins and output ports that a net reaches through buffers and
# inverters, as {flop inst} and {port bterm}.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $cell]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$cell findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    }
  }
  return $loads
}

# Return the centre of a cell pin or a port in dbu.
proc scan_pin_xy {term} {
  if {[$term getObjectType] == $::odb::dbBTermObj} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  } else {
    set box [$term getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the SI link lengths of a chain in um, from its head to its tail.
proc scan_link_lengths {head chain tail} {
  set lengths {}
  lassign [scan_pin_xy $head] x y
  foreach flop $chain {
    lassign [scan_pin_xy [$flop findITerm SI]] next_x next_y
    lappend lengths [expr {double(abs($next_x - $x) + abs($next_y - $y)) / $::dbu}]
    lassign [scan_pin_xy [$flop findITerm QN]] x y
  }
  lassign [scan_pin_xy $tail] next_x next_y
  lappend lengths [expr {double(abs($next_x - $x) + abs($next_y - $y)) / $::dbu}]
  return $lengths
}

# Return how many links of a chain end on a clock more than the window later
# than the one they start on.
proc scan_late_links {chain arrival window} {
  set count 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[dict get $arrival [lindex $chain $index]] > [dict get $arrival [lindex $chain [expr {$index - 1}]]] + $window} {
      incr count
    }
  }
  return $count
}

# Return the clock gate above a clock net, or the port where there is none.
proc scan_clock_gate {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
}

# Remove a net that nothing reads, and the buffers and inverters that only
# drove it.
proc scan_remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach cell $drivers {
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    if {$input ne "NULL"} {
      scan_remove_unread $input
    }
  }
}

# Order units that come sorted by clock arrival, from a start point. Each
# step takes the unit nearest to the last one among those within the window
# of the first arrival left, and the first step looks as far as the reach
# instead, to find a unit near the start point. The near and far indices
# name the unit fields that face the last unit and the next one. A unit on
# another leaf or behind another clock gate counts as farther by the
# penalty, because a link between distant branches of the tree loses the
# derate of their own paths, about 15 ps at FF, and needs a hold cell even
# between equal arrivals.
proc scan_order {left start window reach penalty near far} {
  set extra [expr {round($penalty * $::dbu)}]
  lassign $start x y
  set leaf ""
  set gate ""
  set order {}
  set limit $reach
  while {[llength $left]} {
    set first [lindex $left 0 1]
    set best 0
    set best_distance Inf
    for {set position 0} {$position < [llength $left] && abs([lindex $left $position 1] - $first) <= $limit} {incr position} {
      set unit [lindex $left $position]
      lassign [lindex $unit $near] unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)
                          + ([lindex $unit 4] eq $leaf ? 0 : $extra) + ([lindex $unit 5] eq $gate ? 0 : $extra)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $unit
    lassign [lindex $unit $far] x y
    lassign [lrange $unit 4 5] leaf gate
    set limit $window
  }
  return $order
}

# Connect a scan input to a net. A link longer than the limit, in um, gets
# buffers at equal steps from its driver, so that no step is longer than the
# limit and the QN pin sees only the first buffer. Return the buffer count.
proc scan_link {net pin limit buffer_cell} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  lassign [scan_pin_xy $driver] x y
  lassign [scan_pin_xy $pin] end_x end_y
  set dx [expr {$end_x - $x}]
  set dy [expr {$end_y - $y}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {$length > $limit * $::dbu ? int(ceil($length / ($limit * $::dbu))) : 0}]
  set master [[ord::get_db] findMaster $buffer_cell]
  for {set step 0} {$step < $count} {incr step} {

    # walk east or west first, then north or south
    set walked [expr {$length * $step / $count}]
    if {$walked <= abs($dx)} {
      set buffer_x [expr {$x + ($dx < 0 ? -$walked : $walked)}]
      set buffer_y $y
    } else {
      set buffer_x $end_x
      set buffer_y [expr {$y + ($dy < 0 ? -1 : 1) * ($walked - abs($dx))}]
    }

    # add the buffer
    set number 0
    while {[$::block findInst scan_link_buffer_$number] ne "NULL"} {
      incr number
    }
    set buffer [odb::dbInst_create $::block $master scan_link_buffer_$number]
    set output [odb::dbNet_create $::block scan_link_net_$number]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $pin connect $net
  return $count
}

# Stitch the clk chains again in clock arrival order, the latest first, so
# that shifting data moves towards earlier clocks and the links need few
# hold cells. Each chain keeps its flops, ports and port buffers, and chain
# 15 on pclk stays as it is. The arrival is the midpoint of the early and
# late arrival at the corner named. The window and the reach at the chain
# ends are in ps, and the penalty in um (scan_order). Flops with less setup
# slack than the limit, in ps, keep their successor, and new links longer
# than the link limit, in um, are buffered.
proc restitch_scan_chains {listing corner window reach penalty slack_limit link_limit buffer_cell} {
  set block $::block

  # trace the chains from scan_in to scan_out
  set chains {}
  set chain_of [dict create]
  for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while 1 {
      set flops {}
      set ends {}
      foreach load [scan_loads $net] {
        lassign $load kind object
        if {$kind eq "flop"} {
          lappend flops $object
        } elseif {[string match scan_out* [$object getName]]} {
          lappend ends [$object getName]
        }
      }
      if {$ends eq [list "scan_out\[$index\]"] && ![llength $flops]} {
        break
      }
      if {[llength $flops] != 1 || [llength $ends] || [dict exists $chain_of [lindex $flops 0]]} {
        error "scan chain $index breaks after [llength $chain] flops"
      }
      set flop [lindex $flops 0]
      dict set chain_of $flop $index
      lappend chain $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $chain
  }
  puts "Traced [dict size $chain_of] flops on 16 chains"

  # read the clock arrivals and the setup slack at each QN pin
  set arrival [dict create]
  set slack [dict create]
  sta::find_timing_cmd 1
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $chain_of $inst] && [dict get $chain_of $inst] < 15} {
      set latency [clock_pin_latency $pin clk]
      dict set arrival $inst [sta::time_sta_ui [dict get $latency $corner]]
    }
  }
  foreach pin [all_registers -output_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $arrival $inst]} {
      dict set slack $inst [get_property $pin slack_max]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
  puts [format "Mean clock arrival of the clk chain flops at %s: %.1f ps" $corner $mean]
  set critical [llength [dict filter $slack script {inst value} {expr {$value < $slack_limit}}]]
  puts "$critical flops on clk chains have less than $slack_limit ps of setup slack at QN"

  # Mark the synchronizers' first stages as scan.tcl does: fed by a raw
  # reset or by a pclk flop, or named as a first stage.
  set first_stage [dict create]
  dict for {flop index} $chain_of {
    lassign [scan_driver [$flop findITerm D]] kind source
    if {($kind eq "port" && $source in {rst_n presetn})
        || ($kind eq "flop" && [dict get $chain_of $source] == 15)
        || [string match *sync*/stage1* [$flop getName]]} {
      dict set first_stage $flop 1
    }
  }

  set listing_file [open $listing w]
  set total_before 0.0
  set total_after 0.0
  for {set index 0} {$index < 16} {incr index} {
    set chain [lindex $chains $index]
    if {$index == 15} {
      foreach flop $chain {
        puts $listing_file "$index [$flop getName]"
      }
      continue
    }

    # Find the head net after the input port buffer, and the tail pin,
    # which is the output port buffer's input or the port itself.
    set head_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head [$head_net getFirstOutput]
    set readers [lmap iterm [$head_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $readers] == 1 && [string match BUF* [[[[lindex $readers 0] getInst] getMaster] getName]]} {
      set head [[[lindex $readers 0] getInst] findITerm Y]
      set head_net [$head getNet]
    }
    if {$head eq "NULL"} {
      set head [$block findBTerm "scan_in\[$index\]"]
    }
    set tail [$block findBTerm "scan_out\[$index\]"]
    set driver [[$tail getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set tail [[$driver getInst] findITerm A]
    }

    # Group each first stage with the second stage that follows it, and
    # each flop short of setup slack with the flop that follows it, so that
    # those links stay as placed. The SI wire loads the QN pin of an SDFHx1,
    # which repair cannot size, and 1.4 fF more on one such pin cost 16 ps
    # of setup at SS.
    set units {}
    for {set position 0} {$position < [llength $chain]} {incr position} {
      set flop [lindex $chain $position]
      set members [list $flop]
      while {[set next [lindex $chain [expr {$position + 1}]]] ne ""} {
        set last [lindex $members end]
        set paired [expr {[dict exists $first_stage $last] && [scan_driver [$next findITerm D]] eq [list flop $last]}]
        if {!$paired && [dict get $slack $last] >= $slack_limit} {
          break
        }
        lappend members $next
        incr position
      }
      set leaf [[$flop findITerm CLK] getNet]
      lappend units [list $members [dict get $arrival $flop] \
                       [scan_pin_xy [$flop findITerm SI]] [scan_pin_xy [[lindex $members end] findITerm QN]] \
                       [$leaf getName] [scan_clock_gate $leaf]]
    }

    # Order the units in two runs that meet at the mean arrival, so that
    # both ends of the chain are clocked near the mean, as the port budgets
    # assume. The first run goes down from the mean and starts near
    # scan_in. The second goes down from the latest arrival and ends near
    # scan_out, so it is built backwards from there. The one link from the
    # earliest clock to the latest needs hold cells, and so may the second
    # link and the one before the last, which the reach lets rise.
    set below [lsort -real -decreasing -index 1 [lmap unit $units {expr {[lindex $unit 1] <= $mean ? $unit : [continue]}}]]
    set above [lsort -real -increasing -index 1 [lmap unit $units {expr {[lindex $unit 1] > $mean ? $unit : [continue]}}]]
    set order [concat [scan_order $below [scan_pin_xy $head] $window $reach $penalty 2 3] \
                 [lreverse [scan_order $above [scan_pin_xy $tail] $window $reach $penalty 3 2]]]

    # End on the last unit that does not end on a first stage.
    set last [llength $order]
    while {[incr last -1] >= 0 && [dict exists $first_stage [lindex $order $last 0 end]]} {}
    if {$last < 0} {
      error "chain $index holds only first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set new_chain [concat {*}[lmap unit $order {lindex $unit 0}]]
    if {[lsort $new_chain] ne [lsort $chain]} {
      error "chain $index lost or gained flops"
    }

    # Cut every SI link whose flop gets a new predecessor, and the link to
    # scan_out if the last flop changes. Links that stay keep the buffers
    # that placement put on them.
    set old_previous [dict create]
    set previous head
    foreach flop $chain {
      dict set old_previous $flop $previous
      set previous $flop
    }
    set old_nets {}
    set moved [dict create]
    set previous head
    foreach flop $new_chain {
      if {[dict get $old_previous $flop] ne $previous} {
        set pin [$flop findITerm SI]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
        dict set moved $flop 1
      }
      puts $listing_file "$index [$flop getName]"
      set previous $flop
    }
    set tail_moved [expr {[lindex $chain end] ne [lindex $new_chain end]}]
    if {$tail_moved} {
      lappend old_nets [[$tail getNet] getName]
      $tail disconnect
    }

    # Stitch the new links, each SI on the QN net of the flop before it.
    set buffers 0
    set previous_net $head_net
    foreach flop $new_chain {
      if {[dict exists $moved $flop]} {
        incr buffers [scan_link $previous_net [$flop findITerm SI] $link_limit $buffer_cell]
      }
      set previous_net [[$flop findITerm QN] getNet]
    }
    if {$tail_moved} {
      incr buffers [scan_link $previous_net $tail $link_limit $buffer_cell]
    }

    # remove the buffers left without loads
    set removed [llength [$block getInsts]]
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        scan_remove_unread $net
      }
    }
    set removed [expr {$removed - [llength [$block getInsts]]}]

    # report the links
    set before [scan_link_lengths $head $chain $tail]
    set after [scan_link_lengths $head $new_chain $tail]
    set total_before [expr {$total_before + [tcl::mathop::+ {*}$before]}]
    set total_after [expr {$total_after + [tcl::mathop::+ {*}$after]}]
    puts [format "Chain %2d %4d flops: links %6.0f um, longest %5.1f um, %3d late before;\
                  %6.0f um, longest %5.1f um, %3d late after; %d links new, %d buffers removed, %d added" \
            $index [llength $new_chain] \
            [tcl::mathop::+ {*}$before] [tcl::mathfunc::max {*}$before] [scan_late_links $chain $arrival $window] \
            [tcl::mathop::+ {*}$after] [tcl::mathfunc::max {*}$after] [scan_late_links $new_chain $arrival $window] \
            [expr {[dict size $moved] + $tail_moved}] $removed $buffers]
  }
  close $listing_file
  puts [format "Scan links on clk: %.0f um before, %.0f um after" $total_before $total_after]
  puts "Wrote $listing"
  estimate_parasitics -placement
}

# Count the cells added since cell_names gave the names before, by the clock
# of the registers that they feed and by the kind of endpoint: scan (SI
# pins only), data (D pins only) or other.
proc count_hold_cells_by_endpoint {before} {
  set domain_of [dict create]
  foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend domain_of [get_full_name $cell] $clock
    }
  }
  set counts [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[dict exists $before [get_full_name $cell]]} {
      continue
    }
    set clocks {}
    set kinds {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
      if {[$pin is_top_level_port]} {
        lappend kinds other
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $domain_of $name]} {
        lappend clocks {*}[dict get $domain_of $name]
      }
      set port [get_property $pin lib_pin_name]
      lappend kinds [expr {$port eq "SI" ? "scan" : $port eq "D" ? "data" : "other"}]
    }
    set clocks [lsort -unique $clocks]
    set kinds [lsort -unique $kinds]
    set domain [expr {[llength $clocks] == 0 ? "none" : [llength $clocks] == 1 ? $clocks : "both"}]
    dict incr counts "$domain [expr {[llength $kinds] == 1 ? $kinds : "other"}]"
  }
  puts "Hold cells by endpoint kind:"
  puts [format "  %-6s %6s %6s %6s %6s" domain scan data other total]
  foreach domain {clk pclk both none} {
    set row {}
    foreach kind {scan data other} {
      lappend row [expr {[dict exists $counts "$domain $kind"] ? [dict get $counts "$domain $kind"] : 0}]
    }
    puts [format "  %-6s %6d %6d %6d %6d" $domain {*}$row [tcl::mathop::+ {*}$row]]
  }
}
