name,figure,value
rpr,bench_block16_cycles,213
rpr,bench_strip_samples_per_cycle,2
rpr,cell_area_um2,13581.6
rpr,core_area_um2,32758.2
rpr,die_area_um2,33561.3
rpr,excepted_endpoints,2356
rpr,exceptions,18
rpr,hold_slack_ns,0.004618
rpr,max_delays_ns,1
rpr,period_ns,1
rpr,power_mw,65.5369
rpr,setup_slack_ns,0.015035
rpr,synth_cells,82344
rpr,timed_endpoints,61834
rpr,wire_length_um,775908
