# SLVT share check

# Usage: openroad -exit -no_init -no_splash scripts/check_vt_share.tcl
# with DB and MAX_PCT (default 35) in the environment.

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/3_place.odb"}]
set max_pct [expr {[info exists ::env(MAX_PCT)] ? $::env(MAX_PCT) : 35}]

puts "vt: reading $db_file"
read_db $db_file
set block [ord::get_db_block]

# count standard cells by flavour, without fill, decap and taps
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    puts "vt: FAIL unknown cell flavour $name"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "vt: FAIL no standard cells"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "vt: %-4s %7d cells %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt: SLVT share %.2f%% of %d cells (limit %s%%)" $share $total $max_pct]
if {$share > $max_pct} {
  puts "vt: FAIL"
  exit 1
}
puts "vt: PASS"
