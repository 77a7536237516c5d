# Flutemouth-RPR functional mode

source /opt/signoff/sdc.tcl

# Return the ports that a pattern names, and stop when it names none.
proc rpr_ports {patterns} {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "no port matches $patterns"
  }
  return $ports
}

# Return every endpoint that a path from one clock to the other reaches.
proc rpr_crossing_endpoints {from to} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [$path pin]] [$path pin]
  }
  if {![dict size $endpoints]} {
    error "no path crosses from $from to $to"
  }
  return [dict values $endpoints]
}

# Return the endpoints that a raw reset reaches, and stop when there are none.
proc rpr_reset_endpoints {port} {
  set endpoints [get_fanout -from [rpr_ports $port] -endpoints_only -flat]
  if {![llength $endpoints]} {
    error "$port reaches no register"
  }
  return $endpoints
}

# clk
create_clock -name clk -period 1000 [rpr_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 5000 [rpr_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 150 [get_clocks pclk]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, because the chains never shift in functional mode.
set_case_analysis 0 [rpr_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the window banks by 10%, because their Liberty has a typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# reference arrivals
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# command
set_input_delay {*}$clk_outside -max 400 [rpr_ports {cmd_valid cmd_data*}]
set_input_delay {*}$clk_outside -min 0 [rpr_ports {cmd_valid cmd_data*}]
set_output_delay {*}$clk_outside -max 400 [rpr_ports cmd_ready]
set_output_delay {*}$clk_outside -min 0 [rpr_ports cmd_ready]

# footprint request
set_input_delay {*}$clk_outside -max 450 [rpr_ports req_ready]
set_input_delay {*}$clk_outside -min 0 [rpr_ports req_ready]
set_output_delay {*}$clk_outside -max 450 [rpr_ports {req_valid req_data*}]
set_output_delay {*}$clk_outside -min 0 [rpr_ports {req_valid req_data*}]

# fill
set_input_delay {*}$clk_outside -max 550 [rpr_ports {fill_valid fill_data*}]
set_input_delay {*}$clk_outside -min 0 [rpr_ports {fill_valid fill_data*}]

# prediction
set_input_delay {*}$clk_outside -max 400 [rpr_ports pred_ready]
set_input_delay {*}$clk_outside -min 0 [rpr_ports pred_ready]
set_output_delay {*}$clk_outside -max 400 [rpr_ports {pred_valid pred_data*}]
set_output_delay {*}$clk_outside -min 0 [rpr_ports {pred_valid pred_data*}]

# loop-filter bus
set_input_delay {*}$clk_outside -max 500 [rpr_ports bus_in*]
set_input_delay {*}$clk_outside -min 0 [rpr_ports bus_in*]
set_output_delay {*}$clk_outside -max 500 [rpr_ports bus_out*]
set_output_delay {*}$clk_outside -min 0 [rpr_ports bus_out*]

# APB
set apb_inputs [rpr_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [rpr_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 2500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# scan chains 0 to 14
set clk_scan_inputs [rpr_ports [lmap i {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {string cat scan_in\[$i\]}]]
set clk_scan_outputs [rpr_ports [lmap i {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {string cat scan_out\[$i\]}]]
set_input_delay {*}$clk_outside -max 500 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 500 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# scan chain 15
set_input_delay {*}$pclk_outside -max 2500 [rpr_ports scan_in\[15\]]
set_input_delay {*}$pclk_outside -min 0 [rpr_ports scan_in\[15\]]
set_output_delay {*}$pclk_outside -max 2500 [rpr_ports scan_out\[15\]]
set_output_delay {*}$pclk_outside -min 0 [rpr_ports scan_out\[15\]]

# Start each raw reset at its clock's edge, bound it to its two-flop
# synchronizer and drop its hold check, because the reset is asserted
# asynchronously and its release is retimed by rpr_reset_sync.
set_input_delay -clock clk 0 [rpr_ports rst_n]
set_input_delay -clock pclk 0 [rpr_ports presetn]
set rst_n_endpoints [rpr_reset_endpoints rst_n]
set_max_delay 1000 -ignore_clock_latency -from [rpr_ports rst_n] -to $rst_n_endpoints
set_false_path -hold -from [rpr_ports rst_n] -to $rst_n_endpoints
set presetn_endpoints [rpr_reset_endpoints presetn]
set_max_delay 1000 -ignore_clock_latency -from [rpr_ports presetn] -to $presetn_endpoints
set_false_path -hold -from [rpr_ports presetn] -to $presetn_endpoints

# Find the crossings before any of them is bounded.
set into_clk [rpr_crossing_endpoints pclk clk]
set into_pclk [rpr_crossing_endpoints clk pclk]

# Bound every path from pclk into clk to one clk period and drop its hold
# check. Each ends at an rpr_sync first stage or at a shadow register that
# loads only after the synchronized request, so the bound keeps the whole
# configuration word within one cycle of its request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $into_clk
set_false_path -hold -from [get_clocks pclk] -to $into_clk

# Bound every path from clk into pclk to one clk period and drop its hold
# check. Each ends at an rpr_sync first stage or at a register that samples
# the counter snapshot, which is held until the synchronized acknowledge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $into_pclk
set_false_path -hold -from [get_clocks clk] -to $into_pclk
