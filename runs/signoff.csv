name,figure,value
dpd,bench_tx_cycles_per_sample,4
dpd,bench_tx_latency_cycles,23
dpd,bench_update_cycles,45844
dpd,cell_area_um2,19946.2
dpd,core_area_um2,48802.6
dpd,die_area_um2,50767.1
dpd,excepted_endpoints,4982
dpd,exceptions,17
dpd,hold_slack_ns,0.002826
dpd,max_delays_ns,0.88888
dpd,period_ns,0.88888
dpd,power_mw,108.145
dpd,setup_slack_ns,0.002004
dpd,synth_cells,132684
dpd,timed_endpoints,85585
dpd,wire_length_um,739311
