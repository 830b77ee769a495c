name,figure,value
dpd,bench_tx_cycles_per_sample,4
dpd,bench_tx_latency_cycles,23
dpd,bench_update_cycles,45844
dpd,cell_area_um2,17279.3
dpd,core_area_um2,43336.1
dpd,die_area_um2,45189
dpd,excepted_endpoints,5008
dpd,exceptions,17
dpd,hold_slack_ns,0.006655
dpd,max_delays_ns,0.88888
dpd,period_ns,0.88888
dpd,power_mw,103.865
dpd,setup_slack_ns,0.002348
dpd,synth_cells,127567
dpd,timed_endpoints,85840
dpd,wire_length_um,665641
