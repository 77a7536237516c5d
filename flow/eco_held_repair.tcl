# Held-wire route, repair pass input

# The rule check after the splice can find markers that the router did not
# report in its cropped copy (runs/eco_counter_clear.rst). The rerouted nets
# among their sources lose their wires here, and the held-wire route then
# routes them alone, with every other wire held.
set work $::env(ECO_ROUTE_WORK)
set repair $::env(ECO_REPAIR_WORK)
file mkdir $repair
read_db $work/spliced.odb
set block [ord::get_db_block]

# read the rerouted nets and the markers
set rerouted [dict create]
foreach name [split [string trim [read [open $work/changed.txt]]] "\n"] {
  dict set rerouted [string map {\\ {}} $name] 1
}
set marker_nets [dict create]
foreach line [split [read [open $work/check_drc.rpt]] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {[dict exists $rerouted [string map {\\ {}} $name]]} {
        dict set marker_nets $name 1
      }
    }
  }
}
if {![dict size $marker_nets]} {
  error "no marker of $work/check_drc.rpt names a rerouted net, so a repair pass cannot help"
}
puts "held_repair: [dict size $marker_nets] rerouted nets among the markers' sources: [dict keys $marker_nets]"

# unroute them, and list them with their cells
set nets {}
set cells [dict create]
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the markers is not in $work/spliced.odb"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets [$net getName]
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] 1
  }
}
set out [open $repair/nets.txt w]
puts $out [join $nets "\n"]
close $out
set out [open $repair/cells.txt w]
puts $out [join [dict keys $cells] "\n"]
close $out
write_db $repair/in.odb
puts "held_repair: wrote $repair/in.odb with [llength $nets] nets unrouted"
