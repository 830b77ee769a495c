name,figure,value
dpd,bench_tx_cycles_per_sample,4
dpd,bench_tx_latency_cycles,23
dpd,bench_update_cycles,45844
dpd,cell_area_um2,17364.7
dpd,core_area_um2,43336.1
dpd,die_area_um2,45189
dpd,excepted_endpoints,5008
dpd,exceptions,17
dpd,hold_slack_ns,0.007017
dpd,max_delays_ns,0.88888
dpd,period_ns,0.88888
dpd,power_mw,104.134
dpd,setup_slack_ns,0.002084
dpd,synth_cells,127974
dpd,timed_endpoints,85805
dpd,wire_length_um,662454
