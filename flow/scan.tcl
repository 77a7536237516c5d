# Scan insertion

set stage_input 2_pdn.odb
source flow/load.tcl
set db [ord::get_db]

# Swap every DFFHQN for the SDFH of the same drive and Vt. odb refuses
# swapMaster between cells with different pins, so each flop is built again
# under its own name.
set swapped 0
set others [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      dict lappend others $master_name [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}
puts "Swapped $swapped flops for SDFH"
set unscanned 0
dict for {master names} $others {
  if {![string match SDFH* $master]} {
    puts "Not a DFFHQN and left unscanned: [llength $names] x $master, [lindex $names 0] first"
    incr unscanned [llength $names]
  }
}
puts "Flops that are not DFFHQN: $unscanned"

# Place roughly, so that the chains can follow the cells' locations.
global_placement -density 0.6 -overflow 0.3

# Return the port that clocks a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [lindex [lmap input [$cell getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0]
    } else {
      return ""
    }
  }
}

# Return the flop or port that drives a pin through buffers and inverters.
proc data_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $cell]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [lindex [lmap input [$cell getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0]
    } else {
      return ""
    }
  }
}

# Return the flops that a pin drives through buffers and inverters.
proc data_loads {iterm} {
  set loads {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend loads [list $cell [[$load getMTerm] getName]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[data_loads $output]
        }
      }
    } else {
      lappend loads [list $cell [[$load getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm port]
  }
  return $loads
}

# sort the flops by clock
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk pclk}} {
      error "[$inst getName] is clocked from '$port', not from clk or pclk"
    }
    dict set domain $inst $port
    lappend flops $inst
  }
}

# Find the synchronizers' first stages: flops fed by the other clock or by an
# asynchronous reset. Keep each with its second stage, so that it feeds no
# other flop, and never end a chain on it.
set first_stage [dict create]
set second_stage [dict create]
foreach inst $flops {
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "port" && $source in {rst_n presetn}} {
  } elseif {$kind eq "flop" && [dict get $domain $source] ne [dict get $domain $inst]} {
  } else {
    continue
  }
  dict set first_stage $inst 1
  set loads [data_loads [$inst findITerm QN]]
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] next pin
    if {$pin eq "D" && [dict get $domain $next] eq [dict get $domain $inst]} {
      dict set second_stage $inst $next
    }
  }
}
puts "Found [dict size $first_stage] flops fed by the other clock or a raw reset, [dict size $second_stage] of them synchronizer first stages"

# Group the flops into units that a chain keeps together.
set units {}
set taken [dict create]
dict for {inst next} $second_stage {
  dict set taken $next 1
}
foreach inst $flops {
  if {[dict exists $taken $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  set box [$inst getBBox]
  lappend units [list [dict get $domain $inst] [$box xMin] [$box yMin] $members]
}

# Order one stripe of units: north along its west half, south along its east half.
proc stripe_order {stripe} {
  set by_x [lsort -integer -index 1 $stripe]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach unit [concat $north $south] {
    lappend order {*}[lindex $unit 3]
  }
  return $order
}

# Cut the clk flops into 15 stripes from west to east, of equal flop counts,
# and put the pclk flops in chain 15 alone.
set clk_units [lsort -integer -index 1 [lmap unit $units {expr {[lindex $unit 0] eq "clk" ? $unit : [continue]}}]]
set pclk_units [lmap unit $units {expr {[lindex $unit 0] eq "pclk" ? $unit : [continue]}}]
set clk_flops [tcl::mathop::+ {*}[lmap unit $clk_units {llength [lindex $unit 3]}]]
set chains {}
set stripe {}
set count 0
foreach unit $clk_units {
  lappend stripe $unit
  incr count [llength [lindex $unit 3]]
  if {$count >= $clk_flops * ([llength $chains] + 1) / 15.0 && [llength $chains] < 14} {
    lappend chains [stripe_order $stripe]
    set stripe {}
  }
}
lappend chains [stripe_order $stripe]
lappend chains [stripe_order $pclk_units]

# End each chain on the last flop that is no first stage, moved from its
# place, because a first stage must feed its second stage and nothing else.
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set last [llength $chain]
  while {[incr last -1] >= 0 && [dict exists $first_stage [lindex $chain $last]]} {}
  if {$last < 0} {
    error "chain $index holds only first stages"
  }
  lset chains $index [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# Remove a net that nothing reads, and the cells that only drove it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set inputs [lmap iterm [$cell getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $cell
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Stitch each chain from scan_in to scan_out, with scan_en on every SE pin.
# The RTL ties scan_out low, so that tie is cut away first.
set scan_enable [[$block findBTerm scan_en] getNet]
set listing [open $flow_out/reports/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[string map {/ _ . _} [$inst getName]]"]
    }
    set previous [$output getNet]
    puts $listing "$index [$inst getName]"
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  remove_unread $tie
  puts [format "Chain %2d on %-4s %5d flops, %s to %s" $index [dict get $domain [lindex $chain 0]] \
          [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $listing

# check the chains
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  if {[llength [lsort -unique [lmap inst $chain {dict get $domain $inst}]]] != 1} {
    error "chain $index mixes clocks"
  }
  if {[dict exists $first_stage [lindex $chain end]]} {
    error "chain $index ends on a synchronizer's first stage"
  }
}

# Write the database.
write_db $flow_out/3_scan.odb
report_stage_time scan
