# Stage setup

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_start [clock seconds]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# read the slow corner
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# read the database
puts "Reading $flow_out/$stage_input"
read_db $flow_out/$stage_input
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# read the constraints
read_sdc constraints/rpr_func.sdc
source $platform_dir/setRC.tcl

# Free scan_en in the flow, so that its tree is buffered and the shift paths
# are repaired too. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 500 [get_ports scan_en]
set_input_delay -clock pclk 500 -add_delay [get_ports scan_en]

# Print the stage's wall time.
proc report_stage_time {stage} {
  puts [format "%s took %d s" $stage [expr {[clock seconds] - $::stage_start}]]
}
