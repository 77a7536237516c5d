# Flat names in the SPEF

# Return the name with every slash escaped that does not follow a module
# instance. The resizer names a clone after its original's whole path but
# puts it in the top module (clone_1_u_cmd/u_c1_gate/u_icg), and read_spef
# looks for a module instance clone_1_u_cmd, finds none and drops the net.
# The clock tree's own names escape the slash already
# (clknet_0_clonenet_1_u_cmd\/c1_clk).
proc escaped_name {name module_paths} {
  set parts [split [string map {\\/ \x01} $name] /]
  set kept [expr {[llength $parts] - 1}]
  while {$kept > 0} {
    set prefix [string map {\x01 \\/} [join [lrange $parts 0 [expr {$kept - 1}]] /]]
    if {[dict exists $module_paths $prefix]} {
      break
    }
    incr kept -1
  }
  if {$kept == [llength $parts] - 1} {
    return $name
  }
  set tail [string map {\x01 \\/} [join [lrange $parts $kept end] \\/]]
  return [expr {$kept > 0 ? "$prefix/$tail" : $tail}]
}

# Copy a SPEF with the database's flat names escaped in its name map, or
# only read it when target is empty. Return the database's instance and
# net names that the map holds, each with its escaped name, and the names
# that the map wrote bare.
proc escape_spef_names {source target block} {
  set module_paths [dict create]
  foreach module_instance [$block getModInsts] {
    dict set module_paths [$module_instance getHierarchicalName] 1
  }

  set names [dict create inst {} net {} bare {}]
  set input [open $source]
  fconfigure $input -translation binary
  if {$target ne ""} {
    set output [open $target w]
    fconfigure $output -translation binary
  }
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S*/\S*)$} $line -> index written]} {
      set name [string map {\\/ /} $written]
      set escaped [escaped_name $name $module_paths]

      # Escape a name whose slashes the database holds literally.
      if {$escaped ne $name} {
        set kind [expr {[$block findInst $name] ne "NULL" ? "inst" : "net"}]
        if {$kind eq "inst" || [$block findNet $name] ne "NULL"} {
          dict set names $kind $name $escaped
          if {$written ne $escaped} {
            dict lappend names bare $written
            set line "*$index $escaped"
          }
        }
      }
    }
    if {$target ne ""} {
      puts $output $line
    }

    # The name map ends before the first net.
    if {[string match {\*D_NET *} $line]} {
      break
    }
  }
  if {$target ne ""} {
    fcopy $input $output
    close $output
  }
  close $input
  return $names
}

# Rename the objects to their escaped names, or back with restore set.
# Only the session's copy changes; no database is written.
proc rename_objects {block names {restore 0}} {
  foreach kind {inst net} {
    dict for {name escaped} [dict get $names $kind] {
      if {$restore} {
        lassign [list $escaped $name] name escaped
      }
      set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
      if {$object eq "NULL"} {
        error "cannot rename $kind $name: not in the database"
      }
      if {[$block findInst $escaped] ne "NULL" || [$block findNet $escaped] ne "NULL"} {
        error "cannot rename $kind $name: $escaped is taken"
      }
      $object rename $escaped
    }
  }
}
