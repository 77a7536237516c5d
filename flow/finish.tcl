# Finishing

set stage_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_route.odb"}]
source flow/cts_corners.tcl
source flow/cts_skew.tcl
set ::clock_tree_built 1
read_constraints

# Fill every gap in the rows with plain filler cells. Decaps would have had
# to go in before routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the database and the DEF, before extraction drops the router's
# patches.
write_db $flow_out/6_final.odb
write_def $flow_out/6_final.def

# Stream the GDS with the cells kept as instances. The generated .lyt names
# its LEFs relative to the DEF's folder, so it is written beside the DEF.
set lef_dir $platform_dir/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $lef_dir/fakeram_256x64.lef
set gds_files [lmap vt {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $flow_out/6_final.lyt \
  --lef-files {*}$lefs --reference-dir $flow_out >@ stdout 2>@ stderr

# The banks have no layout in the kit and stay empty cells.
exec env GDS_ALLOW_EMPTY=fakeram.* klayout -zz -rd design_name=rpr \
  -rd in_def=$flow_out/6_final.def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=$flow_out/6_final.gds -rd tech_file=$flow_out/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $flow_out/6_final.gds"

# Extract with the kit's rules. M8 and M9 get the rules' resistance, since
# the platform leaves them at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_out/6_final.spef
}

# report
report_port_skew $reports/6_final_skew.txt
report_corners 6_final
set_case_analysis 0 [get_ports scan_en]
report_power -scene ss
report_design_area
report_stage_time finish
