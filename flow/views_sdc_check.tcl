# Hand-off constraint check

set view_out $::env(VIEW_OUT)
set mode $::env(VIEW_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set constraints $view_out/rpr_$mode.sdc
set failures 0

# Print one result and count it if it fails.
proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr ::failures
  }
}

# Read the slow corner's cells as the views session does. OpenSTA names the
# kit's known Liberty warning by number alone.
suppress_msg 1212
puts "sdc check: reading the SS cells and the banks"
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $vt SS]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# read and link the final netlist
puts "sdc check: reading $view_out/rpr.v"
sta::redirect_string_begin
set link_failed [catch {
  read_verilog $view_out/rpr.v
  link_design rpr
} message]
set link_output [sta::redirect_string_end]
puts -nonewline $link_output
verdict [expr {!$link_failed && ![regexp {Warning|Error} $link_output]}] \
  "rpr.v links with the Liberty alone[expr {$link_failed ? ": $message" : ""}]"

# Evaluate the file in an interpreter that knows SDC commands and object
# queries only, so that a variable, a procedure or any other Tcl command
# fails.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_propagated_clock
  set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
  set_input_delay set_output_delay set_driving_cell set_input_transition set_load
  set_case_analysis set_timing_derate set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing group_path set_max_transition set_max_capacitance
  set_max_fanout set_operating_conditions set_wire_load_model
}
set object_queries {get_clocks get_ports get_pins get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks list}
set command_count 0
proc count_command {args} {
  incr ::command_count
  return
}
set plain [interp create]
foreach command [$plain eval {info commands}] {
  $plain hide $command
}
foreach command $sdc_commands {
  $plain alias $command count_command
}
foreach command $object_queries {
  $plain alias $command concat
}
set constraints_file [open $constraints]
set plain_failed [catch {$plain eval [read $constraints_file]} message]
close $constraints_file
interp delete $plain
verdict [expr {!$plain_failed}] \
  "rpr_$mode.sdc is plain SDC[expr {$plain_failed ? ", stops after $command_count commands: $message" : ", $command_count commands"}]"

# Refuse any Tcl file that the constraints source, as a machine without
# the sign-off installation would.
proc source {args} {
  error "sources [lindex $args end]"
}

# Read the constraints and keep every warning, such as an object that
# matches nothing.
puts "sdc check: reading $constraints"
sta::redirect_string_begin
set read_failed [catch {read_sdc $constraints} message]
set read_output [sta::redirect_string_end]
puts -nonewline $read_output
set warnings [regexp -all -line {^Warning} $read_output]
verdict [expr {!$read_failed}] "rpr_$mode.sdc reads[expr {$read_failed ? ": $message" : ""}]"
if {!$read_failed} {
  verdict [expr {!$warnings}] "rpr_$mode.sdc gives $warnings warnings"
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  verdict [expr {$clocks eq {clk pclk}}] "rpr_$mode.sdc defines the clocks [join $clocks { and }]"
}

if {$failures} {
  puts "sdc check: FAIL, rpr_$mode.sdc on rpr.v, $failures failed"
  exit 1
}
puts "sdc check: PASS, rpr_$mode.sdc reads on rpr.v with the Liberty alone"
