# Scan netlist export

set db_file $::env(DB)
set netlist $::env(NETLIST)

# read the scanned database
puts "scan netlist: reading $db_file"
read_db $db_file
set block [ord::get_db_block]

# count the scan flops
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {!$flops} {
  puts "SCAN FAIL: $db_file holds no SDFH flop"
  exit 1
}

# Leave out the taps, fill and decaps, which have only supply pins.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "scan netlist: $flops scan flops written to $netlist, without [join $physical {, }]"
