name,figure,value
culebra_tru,bench_cycles,322964
culebra_tru,bench_lanes,4
culebra_tru,bench_tile_cycles,59551
culebra_tru,bench_vcycle_cycles,14249
culebra_tru,cell_area_um2,20123.3
culebra_tru,core_area_um2,97891.1
culebra_tru,die_area_um2,100624
culebra_tru,excepted_endpoints,1166
culebra_tru,exceptions,14
culebra_tru,hold_slack_ns,0.010199
culebra_tru,max_delays_ns,0.714
culebra_tru,period_ns,0.714
culebra_tru,power_mw,270.271
culebra_tru,setup_slack_ns,0.012487
culebra_tru,synth_cells,112848
culebra_tru,timed_endpoints,115772
culebra_tru,vcycle_lane_cycles,56996
culebra_tru,wire_length_um,1.87606e+06
culebra_tru_eco,bench_cycles,322908
culebra_tru_eco,bench_lanes,4
culebra_tru_eco,bench_tile_cycles,59551
culebra_tru_eco,bench_vcycle_cycles,14249
culebra_tru_eco,cell_area_um2,19989.1
culebra_tru_eco,core_area_um2,97891.1
culebra_tru_eco,die_area_um2,100624
culebra_tru_eco,excepted_endpoints,1166
culebra_tru_eco,exceptions,14
culebra_tru_eco,hold_slack_ns,0.011923
culebra_tru_eco,max_delays_ns,0.714
culebra_tru_eco,period_ns,0.714
culebra_tru_eco,power_mw,270.324
culebra_tru_eco,setup_slack_ns,0.01507
culebra_tru_eco,synth_cells,111297
culebra_tru_eco,timed_endpoints,114778
culebra_tru_eco,vcycle_lane_cycles,56996
culebra_tru_eco,wire_length_um,1.90808e+06
