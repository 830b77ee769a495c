name,figure,value
dpd,bench_tx_cycles_per_sample,4
dpd,bench_tx_latency_cycles,23
dpd,bench_update_cycles,45844
dpd,cell_area_um2,19917.9
dpd,core_area_um2,48802.6
dpd,die_area_um2,50767.1
dpd,excepted_endpoints,4986
dpd,exceptions,17
dpd,hold_slack_ns,0.005936
dpd,max_delays_ns,0.88888
dpd,period_ns,0.88888
dpd,power_mw,105.901
dpd,setup_slack_ns,0.003401
dpd,synth_cells,132829
dpd,timed_endpoints,85405
dpd,wire_length_um,744435
