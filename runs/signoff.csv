name,figure,value
txs,bench_block_interval_cycles,32
txs,bench_latency_max_cycles,80
txs,bench_latency_min_cycles,80
txs,cell_area_um2,16624.3
txs,core_area_um2,38971.9
txs,die_area_um2,40739.4
txs,excepted_endpoints,434
txs,exceptions,30
txs,hold_slack_ns,0.01099
txs,latency_spread_cycles,0
txs,max_delays_ns,4.893
txs,period_ns,0.893
txs,power_mw,70.2101
txs,setup_slack_ns,0.014161
txs,synth_cells,103200
txs,timed_endpoints,72463
txs,wire_length_um,602430
