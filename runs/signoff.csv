name,figure,value
rxdsp,bench_block_cycles,32
rxdsp,bench_cycles,8180
rxdsp,bench_input_msps,7500
rxdsp,bench_load_from_ns,3784
rxdsp,bench_load_to_ns,7880
rxdsp,bench_sleep_from_ns,2584
rxdsp,bench_sleep_to_ns,3608
rxdsp,cell_area_um2,4893.22
rxdsp,core_area_um2,99798.1
rxdsp,die_area_um2,101187
rxdsp,excepted_endpoints,697
rxdsp,exceptions,14
rxdsp,hold_slack_ns,0.009286
rxdsp,max_delays_ns,1
rxdsp,period_ns,1
rxdsp,power_mw,223.283
rxdsp,setup_slack_ns,-0.059929
rxdsp,synth_cells,23276
rxdsp,timed_endpoints,22143
rxdsp,wire_length_um,323595
rxdsp_engine,bench_block_cycles,32
rxdsp_engine,bench_cycles,8180
rxdsp_engine,bench_input_msps,7500
rxdsp_engine,bench_load_from_ns,3784
rxdsp_engine,bench_load_to_ns,7880
rxdsp_engine,bench_sleep_from_ns,2584
rxdsp_engine,bench_sleep_to_ns,3608
rxdsp_engine,cell_area_um2,5617.76
rxdsp_engine,core_area_um2,8751.5
rxdsp_engine,die_area_um2,9117.28
rxdsp_engine,excepted_endpoints,0
rxdsp_engine,exceptions,2
rxdsp_engine,hold_slack_ns,0.004874
rxdsp_engine,period_ns,1
rxdsp_engine,power_mw,17.6234
rxdsp_engine,setup_slack_ns,0.024395
rxdsp_engine,synth_cells,31367
rxdsp_engine,timed_endpoints,26110
rxdsp_engine,wire_length_um,141049
