name,figure,value
txs,bench_block_interval_cycles,32
txs,bench_latency_max_cycles,80
txs,bench_latency_min_cycles,80
txs,cell_area_um2,16164.5
txs,core_area_um2,38971.9
txs,die_area_um2,40739.4
txs,excepted_endpoints,440
txs,exceptions,31
txs,hold_slack_ns,0.009627
txs,latency_spread_cycles,0
txs,max_delays_ns,4.893
txs,period_ns,0.893
txs,power_mw,64.1831
txs,setup_slack_ns,0.020202
txs,synth_cells,98777
txs,timed_endpoints,90552
txs,wire_length_um,617095
