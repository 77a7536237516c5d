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
rpr_counter_clear,bench_block16_cycles,213
rpr_counter_clear,bench_strip_samples_per_cycle,2
rpr_counter_clear,cell_area_um2,13597.2
rpr_counter_clear,core_area_um2,32758.2
rpr_counter_clear,die_area_um2,33561.3
rpr_counter_clear,excepted_endpoints,2884
rpr_counter_clear,exceptions,18
rpr_counter_clear,hold_slack_ns,0.005095
rpr_counter_clear,max_delays_ns,1
rpr_counter_clear,period_ns,1
rpr_counter_clear,power_mw,65.5397
rpr_counter_clear,setup_slack_ns,0.015342
rpr_counter_clear,synth_cells,82227
rpr_counter_clear,timed_endpoints,61834
rpr_counter_clear,wire_length_um,777796
rpr_strip_fill_wait,bench_block16_cycles,213
rpr_strip_fill_wait,bench_strip_samples_per_cycle,2
rpr_strip_fill_wait,cell_area_um2,13621.8
rpr_strip_fill_wait,core_area_um2,32758.2
rpr_strip_fill_wait,die_area_um2,33561.3
rpr_strip_fill_wait,excepted_endpoints,2884
rpr_strip_fill_wait,exceptions,18
rpr_strip_fill_wait,hold_slack_ns,0.005335
rpr_strip_fill_wait,max_delays_ns,1
rpr_strip_fill_wait,period_ns,1
rpr_strip_fill_wait,power_mw,65.562
rpr_strip_fill_wait,setup_slack_ns,0.020505
rpr_strip_fill_wait,synth_cells,82297
rpr_strip_fill_wait,timed_endpoints,61834
rpr_strip_fill_wait,wire_length_um,780379
