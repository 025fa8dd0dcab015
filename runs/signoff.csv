name,figure,value
hxe,bench_power_window_end_ns,8398
hxe,bench_rx_flits_per_kcycle,998
hxe,bench_tx_batch_rows_per_kcycle,463
hxe,bench_tx_rows_per_kcycle,461
hxe,bench_tx_single_peer_batch_rows_per_kcycle,466
hxe,bench_tx_single_peer_rows_per_kcycle,464
hxe,cell_area_um2,12771.1
hxe,core_area_um2,59769.1
hxe,die_area_um2,61919
hxe,excepted_endpoints,164
hxe,exceptions,18
hxe,hold_slack_ns,0.001166
hxe,max_delays_ns,1
hxe,period_ns,1
hxe,power_mw,132.789
hxe,setup_slack_ns,0.01298
hxe,standard_cell_power_mw,20.4994
hxe,synth_cells,53347
hxe,timed_endpoints,87857
hxe,wire_length_um,1.12463e+06
