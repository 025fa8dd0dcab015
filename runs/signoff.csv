name,figure,value
hxe,bench_rx_flits_per_kcycle,998
hxe,bench_tx_rows_per_kcycle,466
hxe,bench_tx_single_peer_rows_per_kcycle,466
hxe,cell_area_um2,12642.5
hxe,core_area_um2,59769.1
hxe,die_area_um2,61919
hxe,excepted_endpoints,162
hxe,exceptions,18
hxe,hold_slack_ns,0.007375
hxe,max_delays_ns,1
hxe,period_ns,1
hxe,power_mw,136.143
hxe,setup_slack_ns,0.012426
hxe,synth_cells,52115
hxe,timed_endpoints,87470
hxe,wire_length_um,1.11422e+06
